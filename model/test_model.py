import os
import unittest

from . import isa
from . import machine as mc
from .asm import Assembler, AsmError
from .machine import Machine, ModelError
from .script import Script, GeneratorError, CHECK_TABLE
from . import make_cases
from .replay import Replay, read_words

# encodings from the RISC-V specification's examples and an independent assembler
KNOWN_WORDS = {
    "add a0, a1, a2": 0x00C58533,
    "sub t0, t1, t2": 0x407302B3,
    "addi a0, a1, -2048": 0x80058513,
    "lw t1, -2048(s0)": 0x80042303,
    "sw t2, -2048(s0)": 0x80742023,
    "sh t2, 10(s0)": 0x00741523,
    "lui t0, 0xfffff": 0xFFFFF2B7,
    "srai a0, a1, 4": 0x4045D513,
    "mulhsu a0, a1, a2": 0x02C5A533,
    "remu a0, a1, a2": 0x02C5F533,
    "jalr t3, -8(t0)": 0xFF828E67,
    "wfi": 0x10500073,
}


def assemble(text):
    image, symbols = Assembler().assemble_text(text)
    return [image[address] for address in sorted(image)], symbols


class AssemblerTest(unittest.TestCase):
    def test_known_words(self):
        for text, word in KNOWN_WORDS.items():
            with self.subTest(text=text):
                self.assertEqual(assemble(text)[0], [word])

    def test_branch_offsets(self):
        words, symbols = assemble("top: nop\nbeq a0, a1, top\nbne a0, a1, ahead\njal ra, top\nahead: nop\n")
        self.assertEqual(words[1], 0xFEB50EE3)
        self.assertEqual(words[2], 0x00B51463)
        self.assertEqual(words[3], 0xFF5FF0EF)
        self.assertEqual(symbols["ahead"], 16)

    def test_li_sizes(self):
        self.assertEqual(len(assemble("li a0, 2047")[0]), 1)
        self.assertEqual(len(assemble("li a0, 0xFFFFF800")[0]), 1)
        self.assertEqual(len(assemble("li a0, 0x80000800")[0]), 2)
        self.assertEqual(len(assemble("li a0, later\nlater: nop")[0]), 3)

    def test_errors(self):
        with self.assertRaises(AsmError):
            assemble("addi a0, a1, 2048")
        with self.assertRaises(AsmError):
            assemble("lw a0, 0(q9)")
        with self.assertRaises(AsmError):
            assemble("beq a0, a1, nowhere")


class ArithmeticTest(unittest.TestCase):
    def test_divide_corners(self):
        self.assertEqual(isa.divide("div", 7, 0), 0xFFFFFFFF)
        self.assertEqual(isa.divide("rem", 7, 0), 7)
        self.assertEqual(isa.divide("divu", 7, 0), 0xFFFFFFFF)
        self.assertEqual(isa.divide("div", 0x80000000, 0xFFFFFFFF), 0x80000000)
        self.assertEqual(isa.divide("rem", 0x80000000, 0xFFFFFFFF), 0)
        self.assertEqual(isa.divide("div", (-7) & 0xFFFFFFFF, 2), (-3) & 0xFFFFFFFF)
        self.assertEqual(isa.divide("rem", (-7) & 0xFFFFFFFF, 2), (-1) & 0xFFFFFFFF)

    def test_multiply_high(self):
        self.assertEqual(isa.multiply("mulh", 0x80000000, 0x80000000), 0x40000000)
        self.assertEqual(isa.multiply("mulhsu", 0xFFFFFFFF, 0xFFFFFFFF), 0xFFFFFFFF)
        self.assertEqual(isa.multiply("mulhu", 0xFFFFFFFF, 0xFFFFFFFF), 0xFFFFFFFE)

    def test_decode_illegal(self):
        for word in (0x00000000, 0x30001073, 0x30200073, 0x40001033, 0x02051513, 0x0005B503, 0xFFFFFFFF):
            with self.subTest(word=hex(word)):
                self.assertEqual(isa.decode(word).kind, isa.ILLEGAL)


def machine_with(text, threads=8):
    image, symbols = Assembler().assemble_text(text)
    m = Machine(threads)
    for address, word in image.items():
        m.host_access(address, True, 2, word)
    return m, symbols


class MachineTest(unittest.TestCase):
    def start(self, m, thread, pc):
        m.host_access(0x3100 + 0x20 * thread, True, 2, pc)
        m.host_access(0x300C, True, 2, 1 << thread)

    def test_program_and_trap(self):
        m, symbols = machine_with(
            "li t0, 0x2000\nli t1, 0x1234\nsw t1, 4(t0)\nlh t2, 4(t0)\nsw t2, 8(t0)\n"
            "here: lw t3, 2(t0)\nsw t3, 12(t0)\n")
        self.start(m, 3, 0)
        m.run(100)
        self.assertEqual(m.peek_word(0x2008), 0x1234)
        self.assertEqual(m.threads[3].state, mc.HALTED)
        self.assertEqual(m.threads[3].cause, mc.CAUSE_LOAD_MISALIGNED)
        self.assertEqual(m.threads[3].trap_pc, symbols["here"])
        self.assertEqual(m.host_access(0x200C, False, 2)[1], None)

    def test_undefined_register(self):
        m, _ = machine_with("addi a0, a1, 1\n")
        self.start(m, 0, 0)
        with self.assertRaises(ModelError):
            m.run(20)

    def test_event_latency(self):
        m, symbols = machine_with("li t6, 0x3000\nli s0, 0x2000\nwait: wfi\nfirst: lw t0, 0(t6)\nsw t0, 0(s0)\nj wait\n")
        m.host_access(0x3020, True, 2, 0x8 | 2)
        self.start(m, 2, 0)
        m.run(60)
        self.assertEqual(m.threads[2].state, mc.SLEEPING)
        m.raise_event(1)
        m.run(40)
        latency = m.peek_word(0x2000) - m.event_sampled[0] + 1
        self.assertEqual(latency, 6)

    def test_overrun_and_pending(self):
        m, _ = machine_with("spin: j spin\n")
        m.host_access(0x3020, True, 2, 0x8 | 5)
        m.raise_event(1)
        m.run(5)
        m.raise_event(1)
        m.run(5)
        self.assertEqual(m.pending, 1)
        self.assertEqual(m.miss, 1 << 5)

    def test_fixed_priority_selection(self):
        m, symbols = machine_with("spin: addi x0, x0, 0\nj spin\nother: addi x0, x0, 0\nj other\n")
        m.host_access(0x3104, True, 2, 3)
        m.host_access(0x3124, True, 2, 1)
        m.host_access(0x3120, True, 2, symbols["other"])
        m.host_access(0x300C, True, 2, 0x3)
        m.run(40)
        chosen = [number for number in m.selected_history[-20:] if number is not None]
        self.assertGreater(chosen.count(1), chosen.count(0))

    def test_edf_valid_first(self):
        m, _ = machine_with("nop\n")
        m.scheme = mc.EDF
        first, second = m.threads[0], m.threads[1]
        second.valid = True
        second.deadline_count = 500
        self.assertEqual(m.ranked([first, second])[0], second)
        first.valid = True
        first.deadline_count = 0
        self.assertEqual(m.ranked([first, second])[0], first)

    def test_host_errors(self):
        m = Machine(6)
        self.assertTrue(m.host_access(0x3000 + 0x100 + 0x20 * 6, True, 2, 1)[0])
        self.assertTrue(m.host_access(0x3020, True, 2, 0x8 | 6)[0])
        self.assertFalse(m.host_access(0x3020, True, 2, 0x8 | 5)[0])
        self.assertTrue(m.host_access(0x3004, True, 2, 0)[0])
        self.assertTrue(m.host_access(0x2002, False, 2)[0])
        self.assertEqual(m.host_access(0x300C, False, 2), (False, 0))


class ScriptTest(unittest.TestCase):
    def test_wrong_expectation_is_refused(self):
        s = Script("probe")
        s.write(0x2000, 0x55)
        with self.assertRaises(GeneratorError):
            s.read(0x2000, expect=0x56)
        s.read(0x2000, expect=0x56, mask=0xF0)

    def test_checker_program(self):
        s = Script("probe")
        s.load(os.path.join(make_cases.CASES, "check.S"))
        s.write(0x2100, 50)
        s.write(0x2104, 20)
        s.run_checks(0, [(0x2100, None, 40, 60), (0x2100, 0x2104, 30, 30)])
        self.assertEqual(s.machine.peek_word(0x2FFC), 0x3)
        with self.assertRaises(GeneratorError):
            s.run_checks(0, [(0x2100, None, 51, 60)])

    def test_cases_build(self):
        for name, builder in make_cases.RUNS:
            if name in ("isa", "host"):
                continue
            with self.subTest(run=name):
                script = builder(8)
                self.assertLess(script.machine.cycle, 45000)
                self.assertEqual(script.entries[-1][0], [0])

    def test_event_latencies(self):
        script = make_cases.case_events(8)
        self.assertTrue(script.latencies)
        self.assertTrue(all(latency <= 9 for latency in script.latencies))


class CaseFileTest(unittest.TestCase):
    def test_files_are_current(self):
        for name, builder in make_cases.RUNS:
            with self.subTest(run=name):
                path = os.path.join(make_cases.CASES, "%s.script.hex" % name)
                with open(path) as handle:
                    self.assertEqual(handle.read(), builder(8).text(make_cases.GENERATOR))

    def test_files_replay(self):
        for name, _ in make_cases.RUNS:
            with self.subTest(run=name):
                runner = Replay()
                self.assertTrue(runner.run(read_words(os.path.join(make_cases.CASES, "%s.script.hex" % name))),
                                runner.errors[:3])

    def test_replay_catches_a_wrong_value(self):
        words = read_words(os.path.join(make_cases.CASES, "isa.script.hex"))
        position = next(index for index in range(len(words) - 3)
                        if words[index] >> 24 == 0x02 and words[index + 1] == 0x2900)
        words[position + 2] ^= 0x10
        runner = Replay()
        self.assertFalse(runner.run(words))
        self.assertEqual(len(runner.errors), 1)


if __name__ == "__main__":
    unittest.main()
