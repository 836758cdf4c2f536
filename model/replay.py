from . import machine as mc
from .machine import Machine, MASK
from . import script as sc


class ReplayError(Exception):
    pass


def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                words.append(int(text, 16))
    return words


class Replay:
    def __init__(self, threads=8, host_cycles=None, host_effect=None):
        self.machine = Machine(threads, strict=False)
        self.host_cycles = host_cycles or mc.HOST_CYCLES
        self.host_effect = min(host_effect or mc.HOST_EFFECT, self.host_cycles)
        self.figures = []
        self.errors = []
        self.armed_core = None
        self.armed_fabric = None

    def host(self, address, write, size, data=0):
        m = self.machine
        if m.host_in_reset():
            m.run(self.host_cycles)
            return True, 0
        m.host_reserve(address)
        m.run(self.host_effect)
        result = m.host_access(address, write, size, data)
        m.run(self.host_cycles - self.host_effect)
        return result

    def fail(self, position, text):
        self.errors.append("word %d: %s" % (position, text))

    def run(self, words):
        m = self.machine
        position = 0
        while position < len(words):
            op = words[position] >> 24
            argument = words[position] & 0xFFFFFF
            start = position
            if op == sc.OP_END:
                return not self.errors
            if op == sc.OP_WRITE and self.armed_fabric is not None:
                core_cycles = int(self.armed_fabric * mc.FABRIC_RATIO + 0.999)
                self.armed_fabric = None
                m.run(self.host_effect)
                m.reset_fabric(core_cycles)
                m.run(core_cycles + 2)
                position += 3
            elif op == sc.OP_WRITE:
                address, data = words[position + 1:position + 3]
                error, _ = self.host(address, True, argument & 3, data)
                if error:
                    self.fail(start, "write 0x%x got ERROR" % address)
                position += 3
            elif op == sc.OP_READ:
                address, expected, mask = words[position + 1:position + 4]
                error, value = self.host(address, False, argument & 3)
                if error or (value or 0) & mask != expected & mask:
                    self.fail(start, "read 0x%x gave %s, expected 0x%x mask 0x%x"
                              % (address, "ERROR" if error else hex(value or 0), expected, mask))
                position += 4
            elif op == sc.OP_POLL:
                address, expected, mask = words[position + 1:position + 4]
                for _ in range(argument):
                    error, value = self.host(address, False, 2)
                    if not error and (value or 0) & mask == expected:
                        break
                else:
                    self.fail(start, "poll 0x%x never gave 0x%x" % (address, expected))
                    return False
                position += 4
            elif op == sc.OP_WAIT:
                m.run(argument)
                position += 1
            elif op == sc.OP_EVENT:
                length = max(1, argument & 0xFF)
                m.run((argument >> 8) & 0xFF)
                m.raise_event(words[position + 1], length)
                m.run(length + 1)
                position += 2
            elif op == sc.OP_EXPECT_ERROR:
                address, data = words[position + 1:position + 3]
                if self.armed_core is not None:
                    m.reset_core(self.armed_core)
                    self.armed_core = None
                else:
                    error, _ = self.host(address, bool(argument & 1), (argument >> 4) & 3, data)
                    if not error:
                        self.fail(start, "0x%x answered OKAY" % address)
                position += 3
            elif op == sc.OP_RESET_AT:
                place, domain, cycles = argument >> 20, (argument >> 16) & 0xF, argument & 0xFFFF
                if place == sc.RESET_AT_HOST and domain == sc.CORE:
                    self.armed_core = cycles
                elif place == sc.RESET_AT_HOST:
                    self.armed_fabric = cycles
                else:
                    for _ in range(100000):
                        if m.master_active is not None and sc.periph_waits_of(m) > 0 and m.master_done - m.cycle > 4:
                            break
                        m.step()
                    if domain == sc.CORE:
                        m.reset_core(cycles)
                    else:
                        core_cycles = int(cycles * mc.FABRIC_RATIO + 0.999)
                        m.reset_fabric(core_cycles)
                        m.run(core_cycles + 2)
                position += 1
            elif op == sc.OP_FIGURE_IPC:
                values = [m.peek_word(address) for address in words[position + 1:position + 5]]
                permille = 1000 * ((values[3] - values[1]) & MASK) // max(1, (values[2] - values[0]) & MASK)
                self.figures.append(("branch_ipc_permille" if argument & 0x1000 else "ipc_permille", permille))
                if permille < argument & 0xFFF:
                    self.fail(start, "%d per mille under %d" % (permille, argument & 0xFFF))
                position += 5
            elif op == sc.OP_FIGURE_LATENCY:
                event, address = words[position + 1:position + 3]
                latency = m.peek_word(address) - m.event_sampled[event] + 1
                self.figures.append(("event_latency_cycles", latency))
                if argument & 0xFF and latency > argument & 0xFF:
                    self.fail(start, "latency %d over %d" % (latency, argument & 0xFF))
                position += 3
            elif op == sc.OP_RESET_CORE:
                m.reset_core(argument)
                position += 1
            elif op == sc.OP_RESET_FABRIC:
                cycles = int(argument * mc.FABRIC_RATIO + 0.999)
                m.reset_fabric(cycles)
                m.run(cycles + 2)
                position += 1
            elif op == sc.OP_PERIPH_EXPECT:
                address, expected = words[position + 1:position + 3]
                value = m.periph.ram[(address >> 2) & 0x3FF]
                if value != expected:
                    self.fail(start, "peripheral 0x%x is 0x%x, expected 0x%x" % (address, value, expected))
                position += 3
            elif op == sc.OP_MISS_EXPECT:
                if m.miss != words[position + 1]:
                    self.fail(start, "deadline_miss 0x%x, expected 0x%x" % (m.miss, words[position + 1]))
                position += 2
            else:
                raise ReplayError("unknown opcode 0x%x at word %d" % (op, position))
        raise ReplayError("script has no END")


def replay(path, threads=8, **timing):
    runner = Replay(threads, **timing)
    runner.run(read_words(path))
    return runner
