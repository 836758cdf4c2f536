from . import isa
from .isa import MASK

# STATES AND SCHEMES
STOPPED, RUNNING, SLEEPING, HALTED = 0, 1, 2, 3
FPP, EDF, LLF, GP = 0, 1, 2, 3
STATE_NAMES = {STOPPED: "stopped", RUNNING: "running", SLEEPING: "sleeping", HALTED: "halted"}

# TRAP CAUSES
CAUSE_ILLEGAL = 1
CAUSE_TARGET = 2
CAUSE_LOAD_MISALIGNED = 3
CAUSE_STORE_MISALIGNED = 4
CAUSE_LOAD_UNMAPPED = 5
CAUSE_STORE_UNMAPPED = 6
CAUSE_ECALL = 7
CAUSE_EBREAK = 8
CAUSE_LOAD_BUS = 9
CAUSE_STORE_BUS = 10

# MEMORY MAP
IMEM_BYTES = 0x2000
DMEM_BASE = 0x2000
DMEM_BYTES = 0x1000
COUNTER_BASE = 0x3000
PERIPH_BASE = 0x80000000
REG_BASE = 0x3000
REG_END = 0x3200

# TIMING ASSUMPTIONS (core cycles)
START_FETCH = 1         # start applied in c, first word asks for its bank from c+1
FETCH_DELAY = 2         # word fetched in F1 at c, selectable at S in c+2
REDIRECT_DELAY = 3      # redirect decided in E at c, next S at c+3
DIVIDE_CYCLES = 34      # accepted in E at e: busy through e+33, result in e+34, collect from e+35
HOST_CYCLES = 12        # one host transfer as the bench sees it
HOST_EFFECT = 7         # core cycle of the transfer in which the access takes place
HOST_RESET_SHADOW = 4   # a transfer starting this soon after a core reset still sees the core in reset
PERIPH_SETUP = 8        # crossings to the fabric and back
FABRIC_RATIO = 1.6      # core cycles per fabric cycle
EVENT_DELAY = 2         # script EVENT at c: event register high from c+2
NEVER = 1 << 60


class ModelError(Exception):
    pass


def periph_waits(address):
    if 0x80000000 <= address <= 0x80000FFF:
        return (address >> 4) & 3, "ram"
    if 0x90000000 <= address <= 0x90000FFF:
        return 40, "ram"
    if 0xB0000000 <= address <= 0xB0000FFF:
        return 24, "ticket"
    if 0xE0000000 <= address <= 0xEFFFFFFF:
        return 1, "error"
    return 0, "none"


class PeriphSlave:
    """The bench's slave on the master port."""

    def __init__(self):
        self.ram = [0] * 1024
        self.ticket = 0

    def access(self, address, write, size, data):
        waits, kind = periph_waits(address)
        if kind == "error":
            return True, 0
        if kind == "none":
            return False, 0
        if kind == "ticket":
            if write:
                self.ticket = data & MASK
                return False, 0
            self.ticket = (self.ticket + 1) & MASK
            return False, (self.ticket - 1) & MASK
        index = (address >> 2) & 0x3FF
        if not write:
            return False, self.ram[index]
        lanes = lane_mask(address, size)
        self.ram[index] = (self.ram[index] & ~lanes) | (data & lanes)
        return False, 0


def lane_mask(address, size):
    width = (0xFF, 0xFFFF, 0xFFFFFFFF)[size]
    return (width << (8 * (address & 3))) & MASK


class Thread:
    def __init__(self, number):
        self.number = number
        self.regs = [0] + [None] * 31
        self.params = {"start_pc": 0, "priority": 0, "deadline": 0, "runtime": 0, "share": 0, "hrtflag": 0}
        self.reset()

    def reset(self):
        for name in self.params:
            self.params[name] = 0
        self.state = STOPPED
        self.pc = 0
        self.cause = 0
        self.trap_pc = 0
        self.deadline_count = 0
        self.laxity_count = 0
        self.valid = False
        self.budget = 0
        self.hrt_active = 0
        self.wake_first = False
        self.wake_first_divide = False
        self.next_s = NEVER
        self.wait = None          # 'div' or 'periph' while the unit works, 'free' after a refused divide
        self.collect = False      # the next issue of the held instruction collects
        self.result = None
        self.result_error = False
        self.inflight = 0
        self.start_pending = False
        self.start_fetch = NEVER   # first cycle in which the start word may claim its bank
        self.loaded_this_cycle = False
        self.issued = 0
        self.retired = 0
        self.sleeps = 0
        self.wfi_takes = 0


class Machine:
    def __init__(self, threads=8, strict=True):
        if not 6 <= threads <= 8:
            raise ValueError("THREADS must be 6..8")
        self.count = threads
        self.strict = strict
        self.imem = [None] * (IMEM_BYTES // 4)
        self.dmem = [None] * DMEM_BYTES
        self.periph = PeriphSlave()
        self.threads = [Thread(number) for number in range(threads)]
        self.trace = None
        self.log = []
        self.reset_core()

    # RESET
    def reset_core(self, cycles=0):
        orphan_done = 0
        if getattr(self, "master_active", None) is not None:
            # the fabric half finishes a started transfer, its answer is dropped
            slot = self.slots.get(self.master_active)
            if slot is not None:
                self.periph.access(slot["address"], slot["write"], slot["size"], slot["data"])
            orphan_done = max(0, self.master_done - self.cycle - cycles) + 4
        self.cycle = 0
        self.host_blocked_until = HOST_RESET_SHADOW if cycles else 0
        self.instret = 0
        self.scheme = FPP
        self.miss = 0
        self.pending = 0
        self.evmap = [0, 0, 0, 0]
        self.event_level = []      # (first cycle, last cycle, mask) of the event register
        self.event_previous = 0
        self.event_sampled = {}    # event number -> last sampling cycle
        self.interval = 0
        self.pipe = {}             # E cycle -> (thread, pc, instruction, collect)
        self.retire = {}           # W cycle -> count
        self.withhold_cycles = set()
        self.bank_taken = {}       # cycle -> banks claimed by the host or a redirect
        self.divider_owner = None
        self.divider_done = 0
        self.divider_operands = None
        self.master_active = None
        self.master_done = 0
        self.master_blocked_until = orphan_done
        self.fabric_reset_until = -1
        self.slots = {}
        for thread in self.threads:
            thread.reset()
        self.selected_history = []

    def reset_fabric(self, core_cycles):
        # pending slots end in bus errors, the core keeps running
        self.fabric_reset_until = self.cycle + core_cycles + 3
        if self.master_active is not None:
            self.master_active = None

    # EVENTS
    def raise_event(self, mask, length=1):
        first = self.cycle + EVENT_DELAY
        self.event_level.append((first, first + max(1, length) - 1, mask & MASK))
        for number in range(32):
            if mask >> number & 1:
                self.event_sampled[number] = first

    def event_register(self, cycle):
        value = 0
        for first, last, mask in self.event_level:
            if first <= cycle <= last:
                value |= mask
        return value

    def event_map(self, number):
        nibble = (self.evmap[number // 8] >> (4 * (number % 8))) & 0xF
        return bool(nibble & 8), nibble & 7

    def first_pending_for(self, thread_number):
        for number in range(32):
            if self.pending >> number & 1:
                enabled, target = self.event_map(number)
                if enabled and target == thread_number:
                    return number
        return None

    def take_event(self, thread, number):
        self.pending &= ~(1 << number)
        params = thread.params
        thread.deadline_count = params["deadline"]
        thread.laxity_count = max(params["deadline"] - params["runtime"], 0)
        thread.valid = True
        thread.hrt_active = params["hrtflag"]
        thread.wake_first = True
        thread.loaded_this_cycle = True
        self.note("thread %d takes event %d" % (thread.number, number))

    # RANKING
    def key(self, thread):
        if self.scheme == FPP:
            return (thread.params["priority"], 0)
        if self.scheme == EDF:
            return (0, thread.deadline_count) if thread.valid else (1, 0)
        if self.scheme == LLF:
            return (0, thread.laxity_count) if thread.valid else (1, 0)
        return (0, thread.budget) if thread.budget > 0 else (1, 0)

    def ranked(self, threads):
        return sorted(threads, key=lambda thread: (self.key(thread), thread.number))

    # MEMORY HELPERS
    def dmem_read(self, address, size, who):
        offset = address - DMEM_BASE
        value = 0
        for index in range(1 << size):
            byte = self.dmem[offset + index]
            if byte is None:
                if self.strict:
                    raise ModelError("%s reads undefined data byte 0x%x" % (who, address + index))
                byte = 0
            value |= byte << (8 * index)
        return value

    def dmem_write(self, address, size, value):
        offset = address - DMEM_BASE
        for index in range(1 << size):
            self.dmem[offset + index] = (value >> (8 * index)) & 0xFF

    def note(self, text):
        if self.trace is not None:
            self.trace.append("%7d %s" % (self.cycle, text))

    # HOST PORT
    def host_reserve(self, address):
        """Announce a host data-memory access for the E cycle HOST_EFFECT cycles ahead."""
        if DMEM_BASE <= (address & 0xFFFF) < DMEM_BASE + DMEM_BYTES:
            self.withhold_cycles.add(self.cycle + HOST_EFFECT - 3)

    def host_in_reset(self):
        """The slave answers ERROR to a transfer that starts now."""
        return self.cycle < self.host_blocked_until

    def host_access(self, address, write, size, data=0):
        """Returns (error, value); the value is right-aligned."""
        address &= 0xFFFF
        if size > 2 or address & ((1 << size) - 1):
            return True, 0
        if address < IMEM_BYTES:
            self.claim_bank(self.cycle, address)
            index = address >> 2
            shift = 8 * (address & 3)
            lanes = lane_mask(address, size)
            if write:
                old = self.imem[index]
                if old is None:
                    old = 0 if size == 2 else None
                if old is None:
                    raise ModelError("partial host write into undefined instruction word 0x%x" % address)
                self.imem[index] = (old & ~lanes) | ((data << shift) & lanes)
                return False, 0
            word = self.imem[index]
            if word is None:
                return False, None
            return False, (word & lanes) >> shift
        if address < DMEM_BASE + DMEM_BYTES:
            if write:
                self.dmem_write(address, size, data)
                return False, 0
            offset = address - DMEM_BASE
            value = 0
            for index in range(1 << size):
                byte = self.dmem[offset + index]
                if byte is None:
                    return False, None
                value |= byte << (8 * index)
            return False, value
        if address < REG_END:
            if size != 2:
                return True, 0
            return self.register_access(address - REG_BASE, write, data & MASK)
        return True, 0

    def register_access(self, offset, write, data):
        if offset >= 0x100:
            number = (offset - 0x100) // 0x20
            if number >= self.count:
                return True, 0
            return self.thread_register(self.threads[number], (offset - 0x100) % 0x20, write, data)
        if offset == 0x000:
            if write:
                self.scheme = data & 3
                return False, 0
            return False, self.scheme
        if offset == 0x004:
            if write:
                return True, 0
            value = 0
            for thread in self.threads:
                value |= thread.state << (2 * thread.number)
            return False, value
        if offset == 0x008:
            return (True, 0) if write else (False, self.count)
        if offset == 0x00C:
            if write:
                self.host_start(data)
            return False, 0
        if offset == 0x010:
            if write:
                self.host_stop(data)
            return False, 0
        if offset == 0x014:
            if write:
                self.miss &= ~data & 0xFF
                return False, 0
            return False, self.miss
        if offset == 0x018:
            return (True, 0) if write else (False, self.pending)
        if offset == 0x01C:
            if write:
                return True, 0
            value = 0
            for thread in self.threads:
                value |= thread.hrt_active << thread.number
            return False, value
        if 0x020 <= offset <= 0x02C:
            index = (offset - 0x020) // 4
            if write:
                for slot in range(8):
                    nibble = (data >> (4 * slot)) & 0xF
                    if nibble & 8 and (nibble & 7) >= self.count:
                        return True, 0
                self.evmap[index] = data
                return False, 0
            return False, self.evmap[index]
        if offset == 0x030:
            return (True, 0) if write else (False, self.cycle & MASK)
        if offset == 0x034:
            return (True, 0) if write else (False, self.instret & MASK)
        return True, 0

    def thread_register(self, thread, offset, write, data):
        fields = {0x00: ("start_pc", 0x1FFC), 0x04: ("priority", 0x7), 0x08: ("deadline", 0xFFFF),
                  0x0C: ("runtime", 0xFFFF), 0x10: ("share", 0x7F), 0x14: ("hrtflag", 0x1)}
        if offset in fields:
            name, mask = fields[offset]
            if write:
                thread.params[name] = data & mask
                return False, 0
            return False, thread.params[name]
        if offset == 0x18:
            return (True, 0) if write else (False, thread.cause)
        if offset == 0x1C:
            return (True, 0) if write else (False, thread.trap_pc)
        return True, 0

    def host_start(self, mask):
        for thread in self.threads:
            if mask >> thread.number & 1 and thread.state in (STOPPED, HALTED):
                thread.start_pending = True

    def host_stop(self, mask):
        for thread in self.threads:
            if mask >> thread.number & 1 and thread.state in (RUNNING, SLEEPING):
                thread.state = STOPPED
                thread.valid = False
                thread.next_s = NEVER
                thread.start_pending = False
                thread.start_fetch = NEVER
                thread.collect = False
                thread.result = None
                if thread.number in self.slots:
                    self.slots[thread.number]["discard"] = True
                self.note("thread %d stopped" % thread.number)

    # FETCH AFTER A START
    # Only the first word of a started thread is modelled. The host and a
    # redirect leaving E take their bank first, then started threads claim
    # theirs, lowest thread number first. Prefetches never hold them back.
    def claim_bank(self, cycle, address):
        self.bank_taken.setdefault(cycle, set()).add((address >> 2) & 3)

    def start_fetch_step(self):
        cycle = self.cycle
        taken = self.bank_taken.pop(cycle, set())
        for thread in self.threads:
            if thread.state != RUNNING or thread.start_fetch > cycle:
                continue
            bank = (thread.pc >> 2) & 3
            if bank in taken:
                continue
            taken.add(bank)
            thread.start_fetch = NEVER
            thread.next_s = cycle + FETCH_DELAY

    def quiet(self, thread):
        return (thread.inflight == 0 and self.divider_owner != thread.number
                and thread.number not in self.slots)

    # ONE CORE CYCLE
    def step(self):
        cycle = self.cycle
        for thread in self.threads:
            thread.loaded_this_cycle = False

        # divider, free for a new divide in the cycle of its result
        self.divider_step()

        # E stage
        entry = self.pipe.pop(cycle, None)
        if entry is not None:
            self.execute(*entry)

        # W stage
        self.instret += self.retire.pop(cycle, 0)

        # peripheral master
        self.master_step()

        # wake
        for thread in self.threads:
            if thread.state == SLEEPING:
                number = self.first_pending_for(thread.number)
                if number is not None:
                    self.take_event(thread, number)
                    thread.state = RUNNING
                    thread.next_s = cycle + 1

        # first fetch after a start
        self.start_fetch_step()

        # start
        for thread in self.threads:
            if thread.start_pending and self.quiet(thread):
                thread.start_pending = False
                thread.state = RUNNING
                thread.pc = thread.params["start_pc"]
                thread.cause = 0
                thread.valid = False
                thread.hrt_active = thread.params["hrtflag"]
                thread.wake_first = False
                thread.wait = None
                thread.collect = False
                thread.next_s = NEVER
                thread.start_fetch = cycle + START_FETCH
                self.note("thread %d starts at 0x%x" % (thread.number, thread.pc))

        # S stage
        selected = None
        candidates = []
        withhold = cycle in self.withhold_cycles
        for thread in self.threads:
            if thread.state != RUNNING or thread.next_s > cycle or thread.wait is not None:
                continue
            if withhold:
                word = self.imem[thread.pc >> 2]
                if word is not None and isa.decode(word).kind in (isa.LOAD, isa.STORE):
                    continue
            candidates.append(thread)
        if candidates:
            selected = self.ranked(candidates)[0]
            self.issue(selected)
        self.withhold_cycles.discard(cycle)
        self.selected_history.append(None if selected is None else selected.number)

        # counters
        self.update_counters(selected)

        # event edges
        level = self.event_register(cycle)
        rising = level & ~self.event_previous
        self.event_previous = level
        for number in range(32):
            if rising >> number & 1:
                enabled, target = self.event_map(number)
                if not enabled:
                    continue
                if self.pending >> number & 1:
                    self.miss |= 1 << target
                    self.note("event %d overrun, miss for thread %d" % (number, target))
                self.pending |= 1 << number
        self.event_level = [item for item in self.event_level if item[1] >= cycle]

        self.cycle += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def update_counters(self, selected):
        first = self.interval == 0
        for thread in self.threads:
            if thread.loaded_this_cycle:
                continue
            if thread.valid:
                if thread.deadline_count > 0:
                    thread.deadline_count -= 1
                    if thread.deadline_count == 0:
                        self.miss |= 1 << thread.number
                        self.note("thread %d misses its deadline" % thread.number)
                if thread is not selected and thread.laxity_count > 0:
                    thread.laxity_count -= 1
        for thread in self.threads:
            if first:
                thread.budget = min(thread.params["share"], 100)
                continue
            latency = (thread.state == RUNNING and thread.wait is None and thread.next_s > self.cycle)
            if (thread is selected or latency) and thread.budget > 0:
                thread.budget -= 1
        self.interval = (self.interval + 1) % 100

    # S STAGE
    def issue(self, thread):
        cycle = self.cycle
        word = self.imem[thread.pc >> 2]
        if word is None:
            raise ModelError("thread %d issues undefined instruction word at 0x%x" % (thread.number, thread.pc))
        instruction = isa.decode(word)
        self.pipe[cycle + 3] = (thread, thread.pc, instruction, thread.collect)
        thread.inflight += 1
        thread.issued += 1
        if instruction.kind in (isa.ALU, isa.FENCE):
            thread.next_s = cycle + 1
            thread.pc = (thread.pc + 4) % IMEM_BYTES
        elif instruction.kind == isa.MUL:
            thread.next_s = cycle + 2
            thread.pc = (thread.pc + 4) % IMEM_BYTES
        else:
            thread.next_s = NEVER

    # E STAGE
    def read_register(self, thread, number, pc):
        value = thread.regs[number]
        if value is None:
            raise ModelError("thread %d reads undefined x%d at 0x%x" % (thread.number, number, pc))
        return value

    def write_register(self, thread, number, value):
        if number:
            thread.regs[number] = value & MASK

    def complete(self, thread, cycle):
        self.retire[cycle + 2] = self.retire.get(cycle + 2, 0) + 1
        thread.retired += 1

    def finish(self, thread):
        thread.inflight -= 1

    def trap(self, thread, pc, cause):
        self.finish(thread)
        if thread.state != RUNNING:
            return
        thread.state = HALTED
        thread.cause = cause
        thread.trap_pc = pc & 0x1FFC
        thread.next_s = NEVER
        self.note("thread %d traps, cause %d at 0x%x" % (thread.number, cause, pc))

    def execute(self, thread, pc, instruction, collect):
        cycle = self.cycle
        kind = instruction.kind
        running = thread.state == RUNNING
        if running and kind not in (isa.DIV,):
            thread.wake_first = False
        reg = lambda number: self.read_register(thread, number, pc)

        if kind == isa.ALU:
            operation = instruction.operation
            if operation == "lui":
                value = instruction.imm
            elif operation == "auipc":
                value = (pc + instruction.imm) & MASK
            elif isa.uses_immediate(instruction):
                value = isa.alu(operation, reg(instruction.rs1), instruction.imm & MASK)
            else:
                value = isa.alu(operation, reg(instruction.rs1), reg(instruction.rs2))
            self.write_register(thread, instruction.rd, value)
            self.complete(thread, cycle)
            self.finish(thread)
            return
        if kind == isa.MUL:
            value = isa.multiply(instruction.operation, reg(instruction.rs1), reg(instruction.rs2))
            self.write_register(thread, instruction.rd, value)
            self.complete(thread, cycle)
            self.finish(thread)
            return
        if kind == isa.FENCE:
            self.complete(thread, cycle)
            self.finish(thread)
            return
        if not running:
            # stopped after S: ordinary results still land, thread state is left alone
            if kind in (isa.LOAD, isa.STORE):
                self.memory_access(thread, pc, instruction, cycle, collect, passive=True)
            self.finish(thread)
            return
        if kind == isa.ILLEGAL:
            self.trap(thread, pc, CAUSE_ILLEGAL)
            return
        if kind == isa.ECALL:
            self.trap(thread, pc, CAUSE_ECALL)
            return
        if kind == isa.EBREAK:
            self.trap(thread, pc, CAUSE_EBREAK)
            return
        if kind in (isa.BRANCH, isa.JAL, isa.JALR):
            if kind == isa.BRANCH:
                taken = isa.branch_taken(instruction.operation, reg(instruction.rs1), reg(instruction.rs2))
                target = (pc + instruction.imm) & MASK
            elif kind == isa.JAL:
                taken = True
                target = (pc + instruction.imm) & MASK
            else:
                taken = True
                target = (reg(instruction.rs1) + instruction.imm) & MASK & ~1
            if taken and target & 2:
                self.trap(thread, pc, CAUSE_TARGET)
                return
            if kind != isa.BRANCH:
                self.write_register(thread, instruction.rd, pc + 4)
            if taken:
                thread.pc = target % IMEM_BYTES
                self.claim_bank(cycle + 1, thread.pc)
                thread.next_s = cycle + REDIRECT_DELAY
            else:
                thread.pc = (pc + 4) % IMEM_BYTES
                thread.next_s = cycle + 1
            self.complete(thread, cycle)
            self.finish(thread)
            return
        if kind == isa.WFI:
            thread.pc = (pc + 4) % IMEM_BYTES
            number = self.first_pending_for(thread.number)
            if number is not None:
                self.take_event(thread, number)
                thread.wake_first = False
                thread.wfi_takes += 1
                thread.next_s = cycle + 1
            else:
                thread.state = SLEEPING
                thread.valid = False
                thread.next_s = NEVER
                thread.sleeps += 1
                self.note("thread %d sleeps" % thread.number)
            self.complete(thread, cycle)
            self.finish(thread)
            return
        if kind == isa.DIV:
            self.divide(thread, pc, instruction, cycle, collect)
            return
        if kind in (isa.LOAD, isa.STORE):
            self.memory_access(thread, pc, instruction, cycle, collect)
            return
        raise ModelError("unhandled instruction %r" % instruction)

    # DIVIDER
    def divide(self, thread, pc, instruction, cycle, collect):
        if collect:
            self.write_register(thread, instruction.rd, thread.result)
            thread.collect = False
            thread.result = None
            thread.pc = (pc + 4) % IMEM_BYTES
            thread.next_s = cycle + 1
            thread.wake_first = False
            self.complete(thread, cycle)
            self.finish(thread)
            return
        a = self.read_register(thread, instruction.rs1, pc)
        b = self.read_register(thread, instruction.rs2, pc)
        owner = self.divider_owner
        if owner is not None:
            holder = self.threads[owner]
            if thread.wake_first and not holder.wake_first_divide:
                # a woken thread's first instruction displaces the running divide
                self.note("thread %d displaces the divide of thread %d" % (thread.number, owner))
                holder.wait = None
                if holder.state == RUNNING:
                    holder.next_s = cycle + 1
                self.divider_owner = None
            else:
                thread.wait = "free"
                thread.next_s = NEVER
                self.finish(thread)
                self.note("thread %d divide refused" % thread.number)
                return
        thread.wake_first_divide = thread.wake_first
        thread.wake_first = False
        self.divider_owner = thread.number
        self.divider_done = cycle + DIVIDE_CYCLES
        self.divider_operands = (instruction.operation, a, b)
        thread.wait = "div"
        thread.next_s = NEVER
        self.finish(thread)

    def divider_step(self):
        if self.divider_owner is None or self.cycle < self.divider_done:
            return
        thread = self.threads[self.divider_owner]
        operation, a, b = self.divider_operands
        self.divider_owner = None
        thread.wake_first_divide = False
        for waiting in self.threads:
            if waiting.wait == "free":
                waiting.wait = None
                if waiting.state == RUNNING:
                    waiting.next_s = self.cycle + 1
        if thread.state == RUNNING and thread.wait == "div":
            thread.result = isa.divide(operation, a, b)
            thread.collect = True
            thread.wait = None
            thread.next_s = self.cycle + 1

    # LOAD AND STORE
    def memory_access(self, thread, pc, instruction, cycle, collect, passive=False):
        store = instruction.kind == isa.STORE
        size = {"lb": 0, "lbu": 0, "sb": 0, "lh": 1, "lhu": 1, "sh": 1, "lw": 2, "sw": 2}[instruction.operation]
        address = (self.read_register(thread, instruction.rs1, pc) + instruction.imm) & MASK
        data = self.read_register(thread, instruction.rs2, pc) if store else 0

        if collect:
            thread.collect = False
            if thread.result_error:
                thread.result_error = False
                self.trap(thread, pc, CAUSE_STORE_BUS if store else CAUSE_LOAD_BUS)
                return
            if not store:
                self.write_register(thread, instruction.rd, self.align_load(instruction.operation, address, thread.result))
            thread.result = None
            self.accept(thread, pc, cycle)
            return

        if address & ((1 << size) - 1):
            self.trap(thread, pc, CAUSE_STORE_MISALIGNED if store else CAUSE_LOAD_MISALIGNED)
            return
        if DMEM_BASE <= address < DMEM_BASE + DMEM_BYTES:
            if store:
                self.dmem_write(address, size, data)
            else:
                raw = self.dmem_read(address, size, "thread %d at 0x%x" % (thread.number, pc))
                self.write_register(thread, instruction.rd, self.align_load(instruction.operation, 0, raw))
            if not passive:
                self.accept(thread, pc, cycle)
            return
        if COUNTER_BASE <= address < COUNTER_BASE + 0x1000:
            if store or size != 2 or address > COUNTER_BASE + 8:
                self.trap(thread, pc, CAUSE_STORE_UNMAPPED if store else CAUSE_LOAD_UNMAPPED)
                return
            value = (self.cycle, self.instret, thread.number)[(address - COUNTER_BASE) >> 2]
            self.write_register(thread, instruction.rd, value)
            if not passive:
                self.accept(thread, pc, cycle)
            return
        if address >= PERIPH_BASE and not passive:
            self.slots[thread.number] = {"address": address, "write": store, "size": size,
                                         "data": (data << (8 * (address & 3))) & MASK,
                                         "started": False, "discard": False}
            thread.wait = "periph"
            thread.next_s = NEVER
            thread.wake_first = False
            self.finish(thread)
            return
        if passive:
            return
        self.trap(thread, pc, CAUSE_STORE_UNMAPPED if store else CAUSE_LOAD_UNMAPPED)

    def align_load(self, operation, address, raw):
        if operation == "lw":
            return raw & MASK
        shift = 8 * (address & 3)
        if operation in ("lb", "lbu"):
            value = (raw >> shift) & 0xFF
            return isa.sign_extend(value, 8) & MASK if operation == "lb" else value
        value = (raw >> shift) & 0xFFFF
        return isa.sign_extend(value, 16) & MASK if operation == "lh" else value

    def accept(self, thread, pc, cycle):
        thread.pc = (pc + 4) % IMEM_BYTES
        thread.next_s = cycle + 1
        self.complete(thread, cycle)
        self.finish(thread)

    # PERIPHERAL MASTER
    def master_step(self):
        cycle = self.cycle
        in_reset = cycle <= self.fabric_reset_until
        if in_reset:
            for number, slot in list(self.slots.items()):
                self.slot_done(number, slot, True, 0)
            self.master_active = None
            return
        if self.master_active is not None:
            if cycle < self.master_done:
                return
            number = self.master_active
            slot = self.slots.get(number)
            self.master_active = None
            if slot is not None:
                error, value = self.periph.access(slot["address"], slot["write"], slot["size"], slot["data"])
                self.slot_done(number, slot, error, value)
        if self.master_active is None and cycle >= self.master_blocked_until:
            waiting = [self.threads[number] for number, slot in self.slots.items() if not slot["started"]]
            if waiting:
                chosen = self.ranked(waiting)[0]
                slot = self.slots[chosen.number]
                slot["started"] = True
                waits, _ = periph_waits(slot["address"])
                self.master_active = chosen.number
                self.master_done = cycle + PERIPH_SETUP + int(FABRIC_RATIO * (2 + waits) + 0.999)
                self.note("master starts thread %d at 0x%08x" % (chosen.number, slot["address"]))

    def slot_done(self, number, slot, error, value):
        del self.slots[number]
        thread = self.threads[number]
        if slot["discard"] or thread.state != RUNNING or thread.wait != "periph":
            return
        thread.wait = None
        thread.collect = True
        thread.result = value
        thread.result_error = error
        thread.next_s = self.cycle + 1

    # VIEWS FOR THE GENERATOR
    def state_word(self):
        return self.register_access(0x004, False, 0)[1]

    def peek_word(self, address):
        error, value = self.host_access(address, False, 2)
        if error or value is None:
            raise ModelError("no defined word at 0x%x" % address)
        return value
