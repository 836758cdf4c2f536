import argparse
import os
import sys

from . import machine as mc
from .asm import Assembler
from .machine import RUNNING, SLEEPING, HALTED, STOPPED, MASK
from .script import (RESET_AT_HOST, RESET_AT_PERIPH, CORE, FABRIC)
from .script import (Script, GeneratorError, CTRL, STATE, INFO, START, STOP, MISS, PENDING, HRT, EVMAP,
                     CYCLE, INSTRET, START_PC, PRIORITY, DEADLINE, RUNTIME, SHARE, HRTFLAG, CAUSE, TRAP_PC,
                     thread_register, CHECK_RESULT)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
GENERATOR = "model/make_cases.py"


def program(name):
    return os.path.join(CASES, name)


def all_threads(threads):
    return (1 << threads) - 1


def expect_trap(script, thread, label, cause, at=None):
    """Start a thread at a label, wait for its trap and check cause and PC."""
    s = script
    if s.machine.threads[thread].state in (RUNNING, SLEEPING):
        s.stop(1 << thread)
    s.setup(thread, pc=label)
    s.start(1 << thread)
    s.wait_states({thread: HALTED}, comment="thread %d halts at %s" % (thread, label))
    model = s.machine.threads[thread]
    if model.cause != cause:
        raise GeneratorError("%s: model cause %d, expected %d" % (label, model.cause, cause))
    if at is not None:
        address = s.symbol(at) if isinstance(at, str) else at
        if model.trap_pc != address:
            raise GeneratorError("%s: model trap pc 0x%x, expected 0x%x" % (label, model.trap_pc, address))
    s.check_thread(thread)


# ISA
def case_isa(threads):
    s = Script("isa", threads)
    s.load(program("isa.S"))

    # operands of the arithmetic routine, three pairs a thread
    pairs = [
        [(0x00000000, 0x00000000), (0x80000000, 0xFFFFFFFF), (0x7FFFFFFF, 0x00000001)],
        [(0xFFFFFFFF, 0xFFFFFFFF), (0x80000000, 0x80000000), (0x12345678, 0x0000001F)],
        [(0xFFFFFF85, 0x00000007), (0x0000007B, 0xFFFFFFF9), (0xDEADBEEF, 0x00000000)],
        [(0x00000005, 0xFFFFFFE3), (0x80000001, 0x7FFFFFFF), (0xAAAAAAAA, 0x55555555)],
    ]
    for thread, table in enumerate(pairs):
        base = 0x2000 + 0x200 * thread
        s.fill(base, [word for pair in table for word in pair], comment="operands of thread %d" % thread)
    s.write(0x2B08, 0xABCD, comment="trap data guard")
    s.fill(0x2B0C, [0xAB0C, 0xAB10], comment="words the stores behind illegal words must not change")
    s.write(0x2A1C, 0, comment="word after ECALL stays 0")

    for thread in range(4):
        s.setup(thread, pc="operate")
    s.setup(4, pc="memory")
    s.setup(5, pc="branches")
    s.setup(6, pc="misc")
    s.start(0x7F)

    # first traps while the other threads run
    expect_trap(s, 7, "trap_zero", mc.CAUSE_ILLEGAL)
    expect_trap(s, 7, "trap_csr", mc.CAUSE_ILLEGAL, at="trap_csr")

    s.wait_states({0: SLEEPING, 1: SLEEPING, 2: SLEEPING, 3: SLEEPING, 4: SLEEPING, 5: SLEEPING, 6: HALTED},
                  comment="threads 0 to 5 asleep, thread 6 halted")

    # arithmetic results
    for thread in range(4):
        base = 0x2000 + 0x200 * thread + 0x20
        s.read_words(base, 3 * 28, comment="thread %d arithmetic" % thread)

    # loads and stores
    s.read_words(0x2800, 1)
    s.read_words(0x2804, 2)
    s.read_words(0x2810, 16, comment="thread 4 loads")
    s.read(0x2802, size=1, comment="half read of the data word")
    s.read(0x2803, size=0, comment="byte read of the data word")
    s.read(0x287C, comment="negative offset store")

    # branches and jumps
    s.read(0x2900, comment="branch outcomes, one bit each")
    s.read_words(0x2904, 11, comment="jump results")

    # remaining instructions and ECALL
    s.read_words(0x2A00, 4, comment="lui, x0, thread id")
    s.read(0x2A18, comment="slli, srai")
    s.read(0x2A1C, expect=0, comment="no store after ECALL")
    s.check_thread(6, cause=mc.CAUSE_ECALL, trap_pc=s.symbol("misc_ecall"))

    # remaining traps
    for label, cause, at in (
            ("trap_mret", mc.CAUSE_ILLEGAL, "trap_mret"),
            ("trap_funct7", mc.CAUSE_ILLEGAL, "trap_funct7"),
            ("trap_shamt", mc.CAUSE_ILLEGAL, "trap_shamt"),
            ("trap_ld", mc.CAUSE_ILLEGAL, "trap_ld"),
            ("trap_compressed", mc.CAUSE_ILLEGAL, "trap_compressed"),
            ("trap_ebreak", mc.CAUSE_EBREAK, "trap_ebreak"),
            ("trap_branch", mc.CAUSE_TARGET, "trap_branch_taken"),
            ("trap_jal", mc.CAUSE_TARGET, "trap_jal_at"),
            ("trap_jalr", mc.CAUSE_TARGET, "trap_jalr_at"),
            ("trap_load_misaligned", mc.CAUSE_LOAD_MISALIGNED, None),
            ("trap_half_misaligned", mc.CAUSE_LOAD_MISALIGNED, None),
            ("trap_store_misaligned", mc.CAUSE_STORE_MISALIGNED, None),
            ("trap_load_zero", mc.CAUSE_LOAD_UNMAPPED, None),
            ("trap_load_counter_half", mc.CAUSE_LOAD_UNMAPPED, None),
            ("trap_load_counter_hole", mc.CAUSE_LOAD_UNMAPPED, None),
            ("trap_load_gap", mc.CAUSE_LOAD_UNMAPPED, None),
            ("trap_store_counter", mc.CAUSE_STORE_UNMAPPED, None),
            ("trap_store_code", mc.CAUSE_STORE_UNMAPPED, None),
            ("trap_float_load", mc.CAUSE_ILLEGAL, None),
            ("trap_float_store", mc.CAUSE_ILLEGAL, None)):
        expect_trap(s, 7, label, cause, at)
    # every thread predecodes its own buffer head
    for thread in range(threads - 1):
        if thread != 6:
            expect_trap(s, thread, "trap_float_load", mc.CAUSE_ILLEGAL)
            expect_trap(s, thread, "trap_float_store", mc.CAUSE_ILLEGAL)
    s.read(0x2B00, expect=0x2222, comment="not-taken branch with a misaligned target goes on")
    s.read(0x2B04, expect=0x5555, comment="store after the misaligned load has no effect")
    s.read(0x2B08, expect=0xABCD, comment="guard word unchanged")
    s.read(0x2B0C, expect=0xAB0C, comment="no store after the illegal float load")
    s.read(0x2B10, expect=0xAB10, comment="no store after the illegal float store")
    s.read(0x0100, expect=s.image[0x100], comment="thread store to code space has no effect")

    # registers kept through the traps
    s.setup(7, pc="trap_dump")
    s.start(0x80)
    s.wait_states({7: SLEEPING})
    s.read(0x2C00, expect=0x1111, comment="unmapped load leaves rd")
    s.read(0x2C04, expect=0x3333, comment="misaligned jal leaves rd")
    s.read(0x2C08, expect=0x4444, comment="misaligned load leaves rd")
    s.read(0x2C0C, expect=0x6666, comment="misaligned jalr leaves rd")
    s.read(0x2C10, expect=0x11, comment="illegal word stops the thread")

    # counter samples
    s.run_checks(7, [(0x2A10, None, 4, 64), (0x2A14, None, 1, 64)], comment="CYCLE and INSTRET steps")
    s.read(CAUSE + 0x20 * 7, expect=0, comment="START clears CAUSE")

    # high products, with bit 31 set in both operands for most pairs
    products = [(0x80000000, 0x80000000), (0xFFFFFFFF, 0x80000000), (0x80000001, 0xFFFFFFFF),
                (0xC0000000, 0xA0000000), (0xAAAAAAAB, 0xD5555555), (0x92492492, 0xB6DB6DB6),
                (0xF0F0F0F0, 0x8F0F0F0F), (0xCCCCCCCC, 0xE6666667), (0x87654321, 0xFEDCBA98),
                (0xBFFFFFFF, 0xC0000001), (0x9E3779B9, 0x7F4A7C15), (0x00000003, 0xDEADBEEF)]
    s.fill(0x2D00, [len(products)] + [word for pair in products for word in pair], comment="product operands")
    s.setup(7, pc="products")
    s.stop(0x80)
    s.start(0x80)
    s.wait_states({7: SLEEPING}, comment="products done")
    s.read_words(0x2000, 8 * len(products), comment="products")

    # LUI, AUIPC and the register and immediate shifts and subtracts issue like
    # any ALU instruction, so for every thread alone their blocks take as long
    # as its ADDI block
    for thread in range(threads - 1):
        state = s.machine.threads[thread].state
        if state in (RUNNING, SLEEPING):
            s.stop(1 << thread)
        s.setup(thread, pc="timing")
        s.start(1 << thread)
        s.wait_states({thread: SLEEPING}, comment="thread %d timed its blocks" % thread)
    checks = []
    for thread in range(threads):
        base = 0x2D80 + 16 * thread
        for index, name in enumerate(("ADDI", "LUI", "AUIPC", "SRAI, SUB and SRA")):
            s.read(base + 4 * index, mask=0, comment="cycles of the %s block of thread %d" % (name, thread))
        checks += [(base + 4 * index, base, -2, 2) for index in (1, 2, 3)]
    s.run_checks(6, checks, comment="LUI, AUIPC and shift blocks against ADDI")
    s.read(STATE, comment="final states")
    s.end()
    return s


# WORKLOAD
def case_workload(threads):
    s = Script("workload", threads)
    s.load(program("workload.S"))
    every = all_threads(threads)
    for thread in range(threads):
        s.write(0x2000 + 64 * thread + 4, 0x1000 * thread + 7, comment="seed of thread %d" % thread)
        s.setup(thread, pc="work", priority=thread)
    s.write(CTRL, mc.FPP, comment="fixed priority")
    s.start(every)

    # no host access to data memory until thread 0 has closed its window
    s.wait(1500, comment="window opens")
    s.wait_states({0: SLEEPING}, comment="window closed")
    s.wait_states({thread: SLEEPING for thread in range(threads)}, comment="all loops done")
    for thread in range(threads):
        s.read_words(0x2000 + 64 * thread + 4, 3, comment="thread %d results" % thread)
    m = s.machine
    cycles = m.peek_word(0x2020)
    retired = m.peek_word(0x2024)
    s.run_checks(1, [(0x2020, None, cycles * 4 // 5, cycles * 5 // 4),
                     (0x2024, None, retired * 4 // 5, retired * 5 // 4)], comment="window length")
    s.read(INSTRET, mask=0, comment="instret")

    # taken-branch windows
    s.evmap({0: 0})
    if threads >= 7:
        branch_window(s, threads, 6, sleep=True)
    branch_window(s, threads, threads, sleep=False)

    s.figure_ipc(0x2010, 0x2014, 0x2018, 0x201C)
    s.read(STATE, comment="final states")
    s.end()
    return s


# A thread is selectable again six cycles after a taken branch, and with no START
# and no host fetch in the window no redirect loses its bank. Six threads that
# spin on taken branches therefore fill every S cycle, so the floor is exact.
BRANCH_FLOOR = 1000
BRANCH_WINDOW = 2000      # cycles the timer sleeps through
BRANCH_LOOPS = 300        # loops of the timer's own branch


def branch_window(s, threads, spinning, sleep):
    """Thread 0 times the window, either asleep beside the spinning threads or as one of them."""
    timer = s.symbol("TIMER")
    spinners = range(1, spinning + 1 if sleep else spinning)
    mask = sum(1 << thread for thread in spinners)
    s.stop(all_threads(threads))
    s.write(timer, 0 if sleep else BRANCH_LOOPS, comment="timer loops")
    for thread in spinners:
        s.setup(thread, pc="spin")
    s.setup(0, pc="timer")
    s.start(mask)
    s.start(1)

    # no host access to memory until the timer is done
    if sleep:
        s.wait_states({0: SLEEPING}, comment="timer asleep")
        s.wait(BRANCH_WINDOW, comment="%d threads spin" % spinning)
        s.event(1 << 0, comment="window closes")
    s.wait_states({0: SLEEPING}, comment="timer done")
    s.stop(mask | 1)
    s.figure_ipc(timer + 4, timer + 8, timer + 12, timer + 16, branch=True, floor=BRANCH_FLOOR,
                 comment="figure ipc with %d threads on taken branches" % spinning)


# HOST
PARAMETERS = ((START_PC, 0x1FFC), (PRIORITY, 0x7), (DEADLINE, 0xFFFF), (RUNTIME, 0xFFFF), (SHARE, 0x7F),
              (HRTFLAG, 0x1))


def present_events(pattern, threads):
    """Clears the enable of every event that names an absent thread."""
    for slot in range(8):
        nibble = (pattern >> (4 * slot)) & 0xF
        if nibble & 8 and (nibble & 7) >= threads:
            pattern &= ~(8 << (4 * slot))
    return pattern


def case_host(threads):
    s = Script("host", threads)
    last = threads - 1

    # reset values
    s.read(INFO, expect=threads, comment="INFO gives THREADS")
    for address in (CTRL, STATE, MISS, PENDING, HRT, EVMAP, EVMAP + 4, EVMAP + 8, EVMAP + 12):
        s.read(address, expect=0, comment="reset value of 0x%04x" % address)
    for thread in range(threads):
        for offset in range(0, 0x1C, 4):
            s.read(0x3100 + 0x20 * thread + offset, expect=0, comment="thread %d register 0x%02x at reset" % (thread, offset))
    s.read(START, expect=0, comment="START reads 0")
    s.read(STOP, expect=0, comment="STOP reads 0")

    # register fields
    s.write(CTRL, 0xFFFFFFFF)
    s.read(CTRL, expect=3, comment="CTRL keeps two bits")
    s.write(CTRL, 0x6)
    s.read(CTRL, expect=2)
    s.write(CTRL, 0)
    patterns = [present_events(pattern, threads) for pattern in (0x01234567, 0x89ABCDEF, 0x76543210, 0xFEDCBA98)]
    for index, pattern in enumerate(patterns):
        s.write(EVMAP + 4 * index, pattern)
    for index, pattern in enumerate(patterns):
        s.read(EVMAP + 4 * index, expect=pattern, comment="evmap%d pattern" % index)
    for thread in (0, last):
        for base, mask in PARAMETERS:
            s.write(thread_register(base, thread), 0xFFFFFFFF)
            s.read(thread_register(base, thread), expect=mask, comment="field of 0x%04x" % thread_register(base, thread))
    for thread in range(threads):
        for index, (base, mask) in enumerate(PARAMETERS):
            s.write(thread_register(base, thread), (0x35 * thread + 0x1B3 * index + 0x2C4) & mask)
    for thread in range(threads):
        for index, (base, mask) in enumerate(PARAMETERS):
            s.read(thread_register(base, thread), expect=(0x35 * thread + 0x1B3 * index + 0x2C4) & mask,
                   comment="thread %d parameter %d" % (thread, index))
    for thread in range(threads):
        for base, _ in PARAMETERS:
            s.write(thread_register(base, thread), 0)
    for index in range(4):
        s.write(EVMAP + 4 * index, 0)

    # error responses
    for address in (STATE, INFO, PENDING, HRT, CYCLE, INSTRET, thread_register(CAUSE, 0), thread_register(TRAP_PC, last)):
        s.expect_error(address, write=True, comment="write to read-only 0x%04x" % address)
    for address in (0x3038, 0x30FC, 0x3200, 0x3FFC, 0x4000, 0x8000, 0xFFFC):
        s.expect_error(address, comment="unmapped read 0x%04x" % address)
        s.expect_error(address, write=True, comment="unmapped write 0x%04x" % address)
    for address in (0x0002, 0x2001, 0x2FFE, 0x3002, 0x3101):
        s.expect_error(address, write=True, comment="misaligned 0x%04x" % address)
    if threads < 8:
        s.expect_error(thread_register(PRIORITY, threads), write=True, comment="absent thread")
        s.expect_error(thread_register(START_PC, 7), comment="absent thread read")
        s.expect_error(EVMAP + 4, write=True, data=0x00080000 | (threads << 16), comment="EVMAP naming an absent thread")
        s.read(EVMAP + 4, expect=0, comment="refused EVMAP write changed nothing")
    for address, size in ((CTRL, 0), (CTRL + 2, 1), (INFO, 1), (START, 0), (MISS + 1, 0), (EVMAP + 3, 0),
                          (thread_register(PRIORITY, 0), 0), (thread_register(DEADLINE, last) + 2, 1)):
        s.expect_error(address, size=size, comment="%s read of register 0x%04x" % (("byte", "half")[size], address))
        s.expect_error(address, write=True, size=size, data=0xFFFFFFFF,
                       comment="%s write of register 0x%04x" % (("byte", "half")[size], address))
    for address in (0x0000, 0x2000, 0x3000):
        s.expect_error(address, size=3, comment="doubleword read 0x%04x" % address)
        s.expect_error(address, write=True, size=3, data=0x5A5A5A5A, comment="doubleword write 0x%04x" % address)
    s.read(CTRL, expect=0, comment="refused byte and half writes changed nothing")
    s.read(EVMAP, expect=0)
    s.read(thread_register(PRIORITY, 0), expect=0)
    s.read(thread_register(DEADLINE, last), expect=0)
    s.read(MISS, expect=0)
    s.read(STATE, expect=0, comment="nothing changed")
    s.read(INFO, expect=threads)

    # memory sizes
    s.write(0x1F00, 0x11223344)
    s.write(0x1F04, 0x55667788)
    s.write(0x1F01, 0xAA, size=0)
    s.write(0x1F06, 0xBBCC, size=1)
    s.write(0x1F07, 0xDD, size=0)
    s.read(0x1F00, expect=0x1122AA44, comment="instruction word after a byte write")
    s.read(0x1F04, expect=0xDDCC7788, comment="instruction word after half and byte writes")
    s.read(0x1F02, size=1, expect=0x1122)
    s.read(0x1F04, size=1, expect=0x7788)
    s.read(0x1F03, size=0, expect=0x11)
    s.read(0x1F05, size=0, expect=0x77)
    s.write(0x2100, 0x99AABBCC)
    s.write(0x2102, 0x1357, size=1)
    s.write(0x2100, 0x02, size=0)
    s.read(0x2100, expect=0x1357BB02, comment="data word after half and byte writes")
    s.read(0x2101, size=0, expect=0xBB)
    s.read(0x2102, size=1, expect=0x1357)
    s.read(0x2100, size=1, expect=0xBB02)

    # programs and data
    s.load(program("host.S"))
    for thread in (0, 1):
        base = 0x2200 + 0x100 * thread
        s.fill(base, [(0x01000193 * (index + 1) + thread * 0x77) & MASK for index in range(32)],
               comment="block of thread %d" % thread)
        s.fill(base + 0x80, [0xC0DE0000 + 0x111 * index + thread for index in range(32)],
               comment="second block of thread %d" % thread)
    s.fill(0x2600, [0, 0, 5, 0], comment="mailbox")
    s.write(0x2690, 0, comment="marks")
    s.setup(0, pc="rewrite", hrtflag=1)
    s.setup(1, pc="rewrite", hrtflag=1)
    s.setup(3, pc="handler_entry", deadline=0xFFFF)
    s.setup(4, pc="mailbox")
    s.setup(5, pc="fresh")
    s.setup(6, pc="spin")
    s.setup(7, pc="illegal")
    s.evmap({4: 3})
    s.start(0xFB)

    # host data traffic beside the rewriting threads
    for index in range(24):
        s.write(0x2400 + 4 * index, 0x5A5A0000 + index * 0x01010101)
    for index in range(24):
        s.read(0x2400 + 4 * index, comment="host data word %d" % index)
    for index in range(0, 24, 3):
        s.write(0x2400 + 4 * index + 1, 0x80 | index, size=0)
        s.write(0x2400 + 4 * index + 2, 0x8000 | index, size=1)
    for index in range(0, 24, 3):
        s.read(0x2400 + 4 * index, comment="host data word %d after sub-word writes" % index)

    # mailbox rounds
    for request in (1, 0x100, 0x12345):
        s.write(0x2600, request, comment="mailbox request")
        s.poll(0x2604, 3 * request + 5, comment="mailbox answer")
    s.write(0x2608, 0x40, size=1, comment="mailbox addend")
    s.write(0x2600, 7, comment="mailbox request")
    s.poll(0x2604, 3 * 7 + 0x40, comment="mailbox answer")
    for address in (0x0000, 0x0004, 0x0040):
        s.read(address, expect=s.image[address], comment="code read while threads run")
    s.read(0x0042, size=1, expect=s.image[0x40] >> 16)
    s.read(0x0041, size=0, expect=(s.image[0x40] >> 8) & 0xFF)

    # states and flags
    s.wait_states({5: SLEEPING, 6: RUNNING, 7: HALTED, 2: STOPPED}, comment="spin runs, illegal halts")
    s.check_thread(7, cause=mc.CAUSE_ILLEGAL, trap_pc=s.symbol("illegal"))
    s.read(HRT, expect=0x03, comment="hard real-time flags of threads 0 and 1")
    s.start(0x40)
    s.stop(0x80)
    s.read(STATE, mask=0xF000, expect=(HALTED << 14) | (RUNNING << 12), comment="START of a running and STOP of a halted thread do nothing")
    s.check_thread(7, cause=mc.CAUSE_ILLEGAL)
    s.expect_error(thread_register(CAUSE, 7), write=True)
    s.read(thread_register(CAUSE, 7), expect=mc.CAUSE_ILLEGAL, comment="CAUSE kept after a refused write")

    # mailbox end, with its word built from byte and half writes
    s.write(0x260C, 0x11, size=0)
    s.write(0x260D, 0x92, size=0)
    s.write(0x260E, 0xBEEF, size=1)
    s.write(0x2600, 0x7FFFFFFF, comment="mailbox finish")
    s.wait_states({4: SLEEPING, 0: SLEEPING, 1: SLEEPING})
    s.read(0x2610, expect=0xBEEF9211, comment="thread reads host byte and half writes")
    s.read(0x2614, expect=0xFFFFFF92, comment="thread byte load sign-extends")

    # rewritten blocks
    for thread in (0, 1):
        base = 0x2200 + 0x100 * thread
        s.read_words(base, 32, comment="block of thread %d" % thread)
        s.read_words(base + 0x80, 8, comment="second block of thread %d" % thread)
        s.read(base + 0xFC, comment="checksum of thread %d" % thread)
    for index in range(0, 24, 3):
        s.read(0x2400 + 4 * index, comment="host data word %d kept" % index)

    # handler replaced while stopped
    s.write(thread_register(HRTFLAG, 3), 1)
    s.event(1 << 4)
    s.poll(0x2684, 1, comment="handler ran once")
    s.read(0x2680, expect=0xA1, comment="first handler")
    s.read(HRT, expect=0x0B, comment="wake loads the hard real-time flag")
    s.wait_states({3: SLEEPING})
    s.stop(1 << 3)
    s.wait_states({3: STOPPED})
    replacement, _ = Assembler().assemble_text(".org %d\nli t1, 0xB2\n" % s.symbol("handler_first"))
    for address, word in replacement.items():
        s.write(address, word, comment="new first handler word")
    s.start(1 << 3)
    s.wait_states({3: SLEEPING}, comment="thread 3 waits again")
    s.event(1 << 4)
    s.poll(0x2684, 1, mask=0xFFFF, comment="handler ran once after the start")
    s.read(0x2680, expect=0xB2, comment="replaced handler runs")
    s.read(PENDING, expect=0)

    # code replaced while stopped
    s.read(0x2688, expect=0x51, comment="original code")
    s.stop(1 << 5)
    replacement, _ = Assembler().assemble_text(".org %d\nli t1, 0x52\n" % s.symbol("fresh"))
    for address, word in replacement.items():
        s.write(address, word, comment="new first word")
    s.start(1 << 5)
    s.wait_states({5: SLEEPING})
    s.read(0x2688, expect=0x52, comment="replaced code runs")

    # last states
    s.stop(1 << 6)
    s.setup(7, pc="fresh")
    s.start(1 << 7)
    s.wait_states({7: SLEEPING})
    s.check_thread(7, cause=0, trap_pc=s.symbol("illegal"))

    # With seven threads on a one-word jump loop a redirect leaves E in every
    # cycle, and a restarted thread still starts once its own work is done.
    every = all_threads(threads)
    s.stop(every)
    for thread in range(threads):
        s.setup(thread, pc="spin")
    s.start(every)
    s.wait_states({thread: RUNNING for thread in range(threads)}, comment="every thread jumps")
    for thread in range(threads):
        s.stop(1 << thread)
        s.start(1 << thread)
        s.wait_states({thread: RUNNING}, comment="thread %d restarts beside the jumping threads" % thread)
    s.stop(every)
    start_probe(s)
    s.read(STATE, comment="final states")
    s.read(CYCLE, mask=0xFFF00000, expect=0, comment="cycle counter")
    s.read(INSTRET, mask=0xFFF00000, expect=0, comment="retired counter")
    s.end()
    return s


# Threads 5 and 7 start on one bank in the same cycle and thread 5 wins it.
# Thread 7 claims it again in the next cycle, against the prefetch of thread
# 6, which started one word lower. A started thread is served ahead of every
# prefetch, so thread 7, which ranks first, loads CYCLE exactly one cycle
# after thread 5. Each round takes another bank and another row of words.
PROBES = 0x2700
PROBE_THREADS = (5, 6, 7)


def start_probe(s):
    m = s.machine
    mask = sum(1 << thread for thread in PROBE_THREADS)
    for thread in PROBE_THREADS:
        s.setup(thread, pc="probe_setup")
    s.start(mask)
    s.wait_states({thread: SLEEPING for thread in PROBE_THREADS}, comment="probe registers set")
    checks = []
    for bank in range(4):
        probe = s.symbol("probe_%d" % bank)
        if (probe >> 2) & 3 != bank:
            raise GeneratorError("%s: probe_%d is not in bank %d" % (s.name, bank, bank))
        row = PROBES + 32 * bank
        s.stop(mask)
        s.setup(5, pc=probe, priority=1)
        s.setup(6, pc=probe - 4, priority=2)
        s.setup(7, pc=probe, priority=0)
        s.start(mask)
        s.wait(40, comment="no host access while the probes start on bank %d" % bank)
        s.wait_states({thread: SLEEPING for thread in PROBE_THREADS}, comment="probes on bank %d done" % bank)
        gap = (m.peek_word(row + 28) - m.peek_word(row + 20)) & MASK
        if gap != 1:
            raise GeneratorError("%s: thread 7 loads CYCLE %d cycles after thread 5 in the model" % (s.name, gap))
        for thread in (5, 7):
            s.read(row + 4 * thread, mask=0, comment="CYCLE at the first load of thread %d, bank %d" % (thread, bank))
        checks.append((row + 28, row + 20, gap, gap))
    s.run_checks(4, checks, comment="thread 7 starts one cycle after thread 5 on every bank")


# EVENTS
RACE_WAIT = 44
HOST_SWEEP = 14


def record(thread, offset=0):
    return 0x2000 + 64 * thread + offset


def case_events(threads):
    s = Script("events", threads)
    s.load(program("events.S"))
    s.write(CTRL, mc.FPP)
    for thread in range(threads):
        s.fill(record(thread), [0, 0, 0, 0, 0], comment="record of thread %d" % thread)
        s.setup(thread, priority=thread, deadline=0xFFFF)
    s.evmap({0: 0, 5: 1, 9: 1, 12: 2, 16: 3, 20: 4, 28: 6})
    s.setup(0, pc="latency_entry", hrtflag=1)
    s.setup(1, pc="hold_entry")
    s.setup(3, pc="illegal")
    s.start(0x0B)
    s.wait_states({0: SLEEPING, 1: SLEEPING, 3: HALTED})
    s.read(HRT, expect=0x01, comment="START loads the hard real-time flag")

    # latency with an idle core
    count = 0

    def latency_case(comment, after=None, delay=0, keep_host=False):
        nonlocal count
        count += 1
        s.event(1 << 0, comment="event 0: " + comment, delay=delay, keep_host=keep_host)
        if after:
            after()
        s.poll(record(0, 4), count, comment="handler %d done" % count)
        s.figure_latency(0, record(0), limit=9, comment="latency, " + comment)

    latency_case("idle core")
    s.read(record(0, 12), expect=record(0), comment="peripheral store and load in the handler")

    # latency under bank pressure
    s.setup(6, pc="spin_bank_entry")
    s.setup(7, pc="spin_bank_entry")
    s.start(0xC0)
    s.wait(20)
    latency_case("threads 6 and 7 redirect to the handler's bank")

    # latency with the master busy
    s.setup(5, pc="slow_entry")
    s.start(1 << 5)
    s.poll(record(5, 4), 4, mask=0xFFFFFFFC, comment="slow loads under way")
    latency_case("master busy with 40 wait states")
    s.read(record(0, 12), expect=record(0))
    s.periph_expect(0x80000020, record(0), comment="handler's peripheral store")

    # latency with host data traffic
    def hammer():
        for index in range(6):
            s.write(0x2800 + 4 * index, 0xA0000000 + index)

    for index in range(4):
        s.write(0x2820 + 4 * index, 0xB0000000 + index, comment="host traffic up to the event")
    latency_case("host writes data memory", after=hammer)
    for index in range(4):
        s.write(0x2830 + 4 * index, 0xC0000000 + index, comment="host traffic up to the event")
    s.wait(2)
    latency_case("host writes data memory, later", after=hammer)
    s.read_words(0x2800, 6, comment="host traffic kept")

    # A host data-memory write in flight as the event rises. Over the sweep of
    # delays its announced slot meets the handler's first load, which S then
    # withholds for one cycle.
    for delay in range(HOST_SWEEP):
        s.write(0x2840 + 4 * (delay % 4), 0xD0000000 + delay, comment="host write in flight")
        latency_case("host slot near the first handler load, delay %d" % delay, delay=delay, keep_host=True)
    s.read_words(0x2840, 4, comment="host writes of the sweep")
    s.stop(0xE0)

    # two events at once, the lower first
    s.event((1 << 5) | (1 << 9), comment="events 5 and 9 together")
    s.poll(record(1, 4), 1, comment="hold handler entered")
    s.read(PENDING, expect=1 << 9, comment="event 9 still pending")
    s.write(record(1, 8), 1, comment="release")
    s.poll(record(1, 4), 2, comment="WFI takes event 9 at once")
    s.read(PENDING, expect=0)

    # event during the handler
    s.event(1 << 5, comment="event 5 while its handler runs")
    s.read(PENDING, expect=1 << 5, comment="kept pending")
    s.read(MISS, expect=0, comment="no overrun")
    s.write(record(1, 8), 2, comment="release")
    s.poll(record(1, 4), 3, comment="handler runs again")
    s.read(PENDING, expect=0)

    # overrun
    s.event(1 << 9, comment="event 9 while its handler runs")
    s.event(1 << 9, comment="event 9 again: overrun")
    s.read(MISS, expect=0x02, comment="overrun sets MISS of thread 1")
    s.miss_expect(0x02)
    s.read(PENDING, expect=1 << 9)
    s.write(record(1, 8), 3)
    s.poll(record(1, 4), 4)
    s.write(record(1, 8), 4)
    s.wait_states({1: SLEEPING}, comment="hold handler asleep")
    s.write(MISS, 0x01, comment="clearing another bit leaves it")
    s.read(MISS, expect=0x02)
    s.write(MISS, 0x02, comment="write 1 clears")
    s.read(MISS, expect=0)
    s.miss_expect(0)

    # disabled events, halted and stopped threads
    s.event(1 << 21, comment="event 21 is not enabled")
    s.event(1 << 16, comment="event for halted thread 3")
    s.event(1 << 20, comment="event for stopped thread 4")
    s.event(1 << 28, comment="event for stopped thread 6")
    kept = (1 << 16) | (1 << 20) | (1 << 28)
    s.read(PENDING, expect=kept, comment="all three stay pending")
    s.evmap({0: 0, 5: 1, 9: 1, 12: 2, 16: 3}, disabled={20: 4, 28: 6})
    s.read(PENDING, expect=kept, comment="disabling leaves the pending bit")
    s.read(STATE, mask=0x33F0, expect=(HALTED << 6) | (STOPPED << 8) | (STOPPED << 12))
    s.event(1 << 28, comment="edge on a disabled event that is pending")
    s.read(MISS, expect=0, comment="no overrun from a disabled event")

    # Event 28 keeps its thread number but not its enable, so thread 6 must
    # sleep at its first WFI with event 28 still pending.
    s.evmap({0: 0, 5: 1, 9: 1, 12: 2, 16: 3, 20: 4}, disabled={28: 6})
    for thread in (3, 4, 6):
        s.setup(thread, pc="count_entry")
    s.start(0x58)
    s.poll(record(3, 4), 1, comment="thread 3 takes its pending event at WFI")
    s.poll(record(4, 4), 1, comment="thread 4 takes its pending event at WFI")
    s.wait_states({3: SLEEPING, 4: SLEEPING, 6: SLEEPING})
    s.read(PENDING, expect=1 << 28, comment="disabled event 28 wakes nobody")
    s.read(record(6, 4), expect=0, comment="thread 6 took no event")
    s.evmap({0: 0, 5: 1, 9: 1, 12: 2, 16: 3, 20: 4, 28: 6})
    s.poll(record(6, 4), 1, comment="enabled again, event 28 wakes thread 6")
    s.wait_states({6: SLEEPING})
    s.read(PENDING, expect=0)
    s.read(thread_register(CAUSE, 3), expect=0, comment="START cleared the cause")

    # WFI racing its event
    s.setup(2, pc="race_entry")
    outcomes = ""
    racer = s.machine.threads[2]
    for trial in range(20):
        s.write(record(2, 16), trial, comment="sled of %d" % trial)
        if racer.state != STOPPED:
            s.stop(1 << 2)
        s.start(1 << 2)
        s.wait(RACE_WAIT)
        takes = racer.wfi_takes
        s.event(1 << 12, comment="event 12 near the WFI")
        s.poll(record(2, 4), trial + 1, comment="handled once")
        outcomes += "t" if racer.wfi_takes > takes else "s"
    s.notes["race, t = WFI took the event, s = slept first"] = outcomes
    s.wait_states({2: SLEEPING})
    s.read(PENDING, expect=0, comment="no event left over")
    s.read(MISS, expect=0, comment="no overrun in the race")

    s.read(record(0, 4), expect=count)
    for thread in (3, 4, 6):
        s.read(record(thread, 4), expect=1, comment="thread %d handled once" % thread)
    s.read(STATE, comment="final states")
    s.miss_expect(0)
    event_map_rounds(s, threads)
    s.end()
    return s


# Eight rounds map event e to thread (e + round) mod THREADS, so every event
# meets every thread number once. All 32 events rise together in each round,
# and an event that no thread takes stays pending and overruns in the next.
def event_map_rounds(s, threads):
    every = all_threads(threads)
    s.stop(every)
    s.wait_states({thread: STOPPED for thread in range(threads)}, comment="threads stopped for the map rounds")
    for thread in range(threads):
        s.write(record(thread, 20), 0, comment="tally of thread %d" % thread)
        s.setup(thread, pc="tally_entry")
    s.evmap({})
    s.start(every)
    s.wait_states({thread: SLEEPING for thread in range(threads)}, comment="tally threads wait")
    for shift in range(8):
        s.evmap({event: (event + shift) % threads for event in range(32)})
        s.event(0xFFFFFFFF, comment="all events, map round %d" % shift)
        s.wait(150)
        s.wait_states({thread: SLEEPING for thread in range(threads)}, comment="round %d taken" % shift)
        s.read(PENDING, expect=0, comment="every event taken in round %d" % shift)
    m = s.machine
    for thread in range(threads):
        s.read(record(thread, 20), comment="events taken by thread %d" % thread)
    s.notes["events taken"] = [m.peek_word(record(thread, 20)) for thread in range(threads)]
    s.read(MISS, expect=0, comment="no overrun in the map rounds")
    s.miss_expect(0)


# SCHEDULING
def sched_script(name, threads, scheme):
    s = Script(name, threads)
    s.load(program("sched.S"))
    s.write(CTRL, scheme, comment="scheme %d" % scheme)
    for thread in range(threads):
        s.fill(record(thread), [0, 0, 0, 0, 30, 0], comment="record of thread %d" % thread)
    return s


def finish_order(s, order):
    """Checks that the threads' jobs ended in this order; returns the check entries."""
    ends = [s.machine.peek_word(record(thread, 4)) for thread in order]
    for earlier, later, first, second in zip(ends, ends[1:], order, order[1:]):
        if later <= earlier:
            raise GeneratorError("%s: thread %d ends at %d, not after thread %d at %d"
                                 % (s.name, second, later, first, earlier))
    s.notes.setdefault("finish gaps", []).extend(later - earlier for earlier, later in zip(ends, ends[1:]))
    return [(record(later, 4), record(earlier, 4), 1, 0x7FFFFFFF) for earlier, later in zip(order, order[1:])]


def read_jobs(s, threads_list, jobs):
    for thread in threads_list:
        s.read(record(thread, 8), comment="checksum of thread %d" % thread)
        s.read(record(thread, 12), expect=jobs, comment="jobs of thread %d" % thread)


def case_fpp(threads):
    s = sched_script("fpp", threads, mc.FPP)
    priorities = [5, 2, 7, 0, 3, 3]
    for thread, priority in enumerate(priorities):
        s.setup(thread, pc="job_entry", priority=priority, deadline=0xFFFF)
    s.evmap({event: event for event in range(6)})
    s.start(0x3F)
    s.wait_states({thread: SLEEPING for thread in range(6)}, comment="jobs wait")

    s.event(0x3F, comment="six jobs at once")
    s.wait(1500)
    s.wait_states({thread: SLEEPING for thread in range(6)}, comment="jobs done")
    read_jobs(s, range(6), 1)
    s.run_checks(7, finish_order(s, [3, 1, 4, 5, 0, 2]), comment="finish order")

    # new priorities take effect at once
    s.write(thread_register(PRIORITY, 2), 0, comment="thread 2 to the top")
    s.write(thread_register(PRIORITY, 3), 6, comment="thread 3 down")
    s.write(thread_register(PRIORITY, 0), 1)
    s.event(0x3F, comment="six jobs again")
    s.wait(1500)
    s.wait_states({thread: SLEEPING for thread in range(6)}, comment="jobs done")
    read_jobs(s, range(6), 2)
    s.run_checks(7, finish_order(s, [2, 0, 1, 4, 5, 3]), comment="finish order, new priorities")
    s.read(MISS, expect=0)
    s.miss_expect(0)
    s.end()
    return s


def case_deadline(name, threads, scheme, params, order, missed):
    s = sched_script(name, threads, scheme)
    for thread in range(5):
        s.setup(thread, priority=thread)
    for thread, (deadline, runtime) in params.items():
        s.setup(thread, pc="job_entry", deadline=deadline, runtime=runtime)
    s.setup(0, pc="job_direct")
    s.evmap({event: event for event in params})
    mask = sum(1 << thread for thread in params)
    s.start(mask)
    s.wait_states({thread: SLEEPING for thread in params}, comment="jobs wait")

    s.start(0x01)
    s.event(mask, comment="jobs with deadlines at once")
    s.wait(1500)
    s.wait_states({thread: SLEEPING for thread in range(5)}, comment="jobs done")
    read_jobs(s, range(1, 5), 1)
    s.read(record(0, 8), comment="checksum of thread 0")
    s.read(MISS, expect=missed, comment="deadline misses")
    s.miss_expect(missed)
    s.run_checks(7, finish_order(s, order), comment="finish order")
    if missed:
        s.write(MISS, missed)
        s.read(MISS, expect=0)
        s.miss_expect(0)
    s.end()
    return s


# Every thread holds its job past a deadline above 0x8000, so each deadline
# counter passes every power of two on its way down. The checks fall midway
# between two thread deadlines, MISS_MARGIN cycles from each.
LATE_FIRST = 0x8000 + 64
LATE_STEP = 48
MISS_MARGIN = LATE_STEP // 2


def late_jobs(s, threads):
    every = all_threads(threads)
    s.stop(every)
    s.wait_states({thread: STOPPED for thread in range(threads)})
    s.write(CTRL, mc.EDF)
    for thread in range(threads):
        s.write(record(thread, 24), 0, comment="release word of thread %d" % thread)
        s.setup(thread, pc="late_entry", deadline=LATE_FIRST + LATE_STEP * thread, runtime=0)
    s.evmap({event: event for event in range(threads)})
    s.write(MISS, 0xFF)
    s.start(every)
    s.wait_states({thread: SLEEPING for thread in range(threads)}, comment="late jobs wait")

    s.event(every, comment="every late job starts")
    m = s.machine
    elapsed = 2
    for thread in range(threads):
        target = LATE_FIRST + LATE_STEP * thread + MISS_MARGIN
        s.wait(target - elapsed)
        elapsed = target
        expected = (1 << (thread + 1)) - 1
        if m.miss != expected:
            raise GeneratorError("edf: model misses 0x%x, expected 0x%x" % (m.miss, expected))
        s.miss_expect(expected, comment="deadlines of threads 0 to %d have run out" % thread)
    for thread in range(threads):
        s.write(record(thread, 24), 1, comment="release thread %d" % thread)
    s.wait_states({thread: SLEEPING for thread in range(threads)}, comment="late jobs done")
    s.read(MISS, expect=every, comment="one miss a thread")
    s.write(MISS, every)
    s.read(MISS, expect=0)


def case_edf(threads):
    # thread 0 has no valid deadline, thread 4's deadline is too short
    params = {1: (3000, 0), 2: (1000, 0), 3: (2000, 0), 4: (400, 0)}
    s = case_deadline("edf", threads, mc.EDF, params, [4, 2, 3, 1, 0], 0x10)
    s.entries.pop()
    late_jobs(s, threads)
    s.end()
    return s


def case_llf(threads):
    # laxities 1000, 3000, 6000 and 0 (run time beyond the deadline)
    params = {1: (4000, 3000), 2: (3500, 500), 3: (8000, 2000), 4: (1500, 2000)}
    return case_deadline("llf", threads, mc.LLF, params, [4, 1, 2, 3, 0], 0)


# GP interval, and the CYCLE samples of the share-of-one loop
INTERVAL = 100
SAMPLES = 8


def case_gp(threads):
    s = sched_script("gp", threads, mc.GP)

    # the lower remaining budget ranks first
    s.write(record(1, 16), 3)
    s.write(record(2, 16), 3)
    s.setup(1, pc="job_entry", share=100, deadline=0xFFFF)
    s.setup(2, pc="job_entry", share=80, deadline=0xFFFF)
    s.evmap({1: 1, 2: 2})
    s.start(0x06)
    s.wait_states({1: SLEEPING, 2: SLEEPING})
    s.wait(200, comment="budgets reloaded")
    s.event(0x06, comment="two short jobs at once")
    s.wait_states({1: SLEEPING, 2: SLEEPING})
    s.read_words(record(1, 8), 2)
    s.read_words(record(2, 8), 2)
    s.run_checks(7, finish_order(s, [2, 1]), comment="budget order")
    checks = []

    # Shares over twenty intervals. The loop pairs each ALU instruction with a
    # multiply, so a thread never waits on fetch and every cycle of a running
    # thread is an issue or a wait that the budget rule names. The counts then
    # follow from the rules alone, to within the part loop at the start and
    # the stop, which the host's timing places.
    m = s.machine
    shares = {0: 0, 1: 50, 2: 30, 3: 20}
    for thread, share in shares.items():
        s.write(record(thread, 20), 0)
        s.setup(thread, pc="pairs_entry", share=share)
    s.stop(0x06)
    s.start(0x0F)
    s.wait(2000, comment="twenty intervals")
    s.stop(0x0F)
    s.wait_states({thread: STOPPED for thread in shares})
    counts = {thread: m.peek_word(record(thread, 20)) for thread in shares}
    s.notes["pair loops"] = counts
    for thread in shares:
        s.read(record(thread, 20), mask=0, comment="loops of thread %d" % thread)
        checks.append((record(thread, 20), None, counts[thread] - 1, counts[thread] + 1))
    for larger, smaller in ((1, 2), (2, 3)):
        checks.append((record(larger, 20), record(smaller, 20), 1, 0x7FFFFFFF))
    s.run_checks(7, checks, comment="loops within one of the budget rules")

    # Interval length. Thread 6 holds the only share, of 1, so each of its
    # instructions takes one interval, and its loop of four stores a CYCLE
    # sample every fourth interval. Six lower threads without budget keep one
    # thread ready at every cycle, since a tie in budget goes to the lower
    # number. The host's timing moves all samples alike.
    sampler = 6
    for thread in range(sampler):
        s.setup(thread, pc="pairs_entry", share=0)
    s.setup(sampler, pc="samples_entry", share=1)
    every = all_threads(sampler + 1)
    s.start(every)
    s.wait_states({sampler: SLEEPING}, comment="eight samples taken")
    s.stop(every)
    s.wait_states({thread: STOPPED for thread in range(sampler + 1)})
    samples = [m.peek_word(record(sampler, 32 + 4 * index)) for index in range(SAMPLES)]
    gaps = [later - earlier for earlier, later in zip(samples, samples[1:])]
    if gaps != [4 * INTERVAL] * (SAMPLES - 1):
        raise GeneratorError("gp: model samples %s, not %d cycles apart" % (samples, 4 * INTERVAL))
    s.notes["cycle samples"] = samples
    checks = [(record(sampler, 36 + 4 * index), record(sampler, 32 + 4 * index), 4 * INTERVAL, 4 * INTERVAL)
              for index in range(SAMPLES - 1)]
    s.run_checks(7, checks, comment="samples four intervals apart")
    s.end()
    return s


# PERIPHERAL PORT
def case_periph(threads):
    s = Script("periph", threads)
    s.load(program("periph.S"))
    s.write(CTRL, mc.FPP)
    for thread in range(4):
        s.setup(thread, pc="slice", priority=thread)
    s.setup(4, pc="slow", priority=4)
    s.setup(5, pc="compute", priority=5)
    s.start(0x3F)
    s.wait(1000)
    s.wait_states({thread: SLEEPING for thread in range(6)}, comment="peripheral traffic done")

    for thread in range(4):
        s.read_words(record(thread), 12, comment="thread %d peripheral results" % thread)
        base = 0x80000000 + 0x100 * thread
        for offset in (0x00, 0x14, 0x28, 0x3C, 0x40, 0x70, 0x74):
            s.periph_expect(base + offset)
    for thread in (4, 5):
        s.read(record(thread, 8), comment="sum of thread %d" % thread)
    for index in range(5):
        s.periph_expect(0x80000800 + 0x10 * index)
    s.run_checks(7, finish_order(s, [5, 4]), comment="slow reads do not hold the pipeline")

    # bus errors and address checks
    for label, cause in (("trap_bus_load", mc.CAUSE_LOAD_BUS), ("trap_bus_store", mc.CAUSE_STORE_BUS),
                         ("trap_misaligned_load", mc.CAUSE_LOAD_MISALIGNED),
                         ("trap_misaligned_store", mc.CAUSE_STORE_MISALIGNED),
                         ("trap_below", mc.CAUSE_LOAD_UNMAPPED), ("trap_below_store", mc.CAUSE_STORE_UNMAPPED)):
        expect_trap(s, 7, label, cause)
    s.setup(7, pc="trap_dump")
    s.start(0x80)
    s.wait_states({7: SLEEPING})
    s.read(thread_register(CAUSE, 7), expect=0, comment="START cleared the cause")
    s.read(0x2F00, expect=0x77, comment="bus error leaves rd")
    s.read(0x2F04, expect=0x55, comment="misaligned load leaves rd")
    s.periph_expect(0x80000800, 5, comment="misaligned store made no transfer")
    s.read(STATE, comment="final states")
    service_order(s, threads)
    s.end()
    return s


# Every thread wakes at once and loads the ticket word first. The first load
# goes to the bus at once, and the others wait in their slots, so the tickets
# give the order in which the master took them. Under LLF and EDF the waiting
# slots count down together, so the order holds unless a counter stalls.
TICKETS = 0x2C00


def order_keys(order, first, step):
    return {thread: first + step * position for position, thread in enumerate(order)}


def bit_split(threads, bit):
    later = [thread for thread in range(threads) if not thread >> bit & 1]
    return [thread for thread in range(threads) if thread >> bit & 1] + later


def service_order(s, threads):
    every = all_threads(threads)
    s.stop(every)
    s.wait_states({thread: STOPPED for thread in range(threads)}, comment="threads stopped for the ticket rounds")
    for thread in range(threads):
        s.setup(thread, pc="queue_entry", deadline=0xFFFF)
    s.evmap({event: event for event in range(threads)})
    s.start(every)
    s.wait_states({thread: SLEEPING for thread in range(threads)}, comment="ticket threads wait")

    rounds = []
    # FPP, rank against thread number, then ties
    rounds.append((mc.FPP, {thread: 7 - thread for thread in range(threads)}, "priority against thread number"))
    rounds.append((mc.FPP, {thread: 0 if thread >= threads // 2 else 2 for thread in range(threads)}, "tied priorities"))
    # LLF, laxity from DEADLINE - RUNTIME, first and last threads inside the order in the second round
    rounds.append((mc.LLF, order_keys(list(range(threads)), 1000, 12), "laxity in thread order"))
    rounds.append((mc.LLF, order_keys([3, 7, 0, 5, 1, 6, 2, 4][:threads], 1000, 12), "laxity shuffled"))
    # EDF, deadline counters on both sides of 0x4000, split by each bit of the thread number
    for bit in (2, 1, 0):
        order = bit_split(threads, bit)
        keys = {thread: (0x3C00 if thread >> bit & 1 else 0x4400) + 16 * thread for thread in order}
        rounds.append((mc.EDF, keys, "deadlines split by thread bit %d" % bit))
    # GP, lowest remaining budget first and an empty budget last
    rounds.append((mc.GP, dict(enumerate([50, 20, 70, 10, 0, 40, 30, 60][:threads])), "budgets"))

    for scheme, keys, comment in rounds:
        s.write(CTRL, scheme, comment="ticket round: " + comment)
        for thread, key in keys.items():
            if scheme == mc.FPP:
                s.write(thread_register(PRIORITY, thread), key)
            elif scheme == mc.LLF:
                s.write(thread_register(RUNTIME, thread), 2000 + 7 * thread)
                s.write(thread_register(DEADLINE, thread), key + 2000 + 7 * thread)
            elif scheme == mc.EDF:
                s.write(thread_register(RUNTIME, thread), 0)
                s.write(thread_register(DEADLINE, thread), key)
            else:
                s.write(thread_register(SHARE, thread), key)
        if scheme == mc.GP:
            s.wait(110, comment="budgets load at the next interval")
        s.event(every, comment="every thread loads a ticket")
        s.wait(400)
        s.wait_states({thread: SLEEPING for thread in range(threads)}, comment="tickets taken")

    m = s.machine
    for index in range(len(rounds)):
        tickets = [m.peek_word(TICKETS + 32 * index + 4 * thread) - 8 * index for thread in range(threads)]
        s.notes.setdefault("ticket order", []).append(sorted(range(threads), key=lambda thread: tickets[thread]))
        s.read_words(TICKETS + 32 * index, threads, comment="tickets, " + rounds[index][2])
    s.read(MISS, expect=0, comment="no deadline ran out")


# DIVIDER
DIVIDE_WAKE_LOW = 30     # CYCLE after the woken divide less the sampler's CYCLE
DIVIDE_WAKE_HIGH = 52

# The first woken divide is accepted in cycle 6 at s, and the second, refused
# behind it, reaches E again at s+38. Ranked first, the second thread loads CYCLE
# 42 cycles after that, as a single woken divide does.
SECOND_DIVIDE_GAP = 4                              # cycles from the first event to the second
SECOND_DIVIDE_LATENCY = 6 + 38 + 42 - SECOND_DIVIDE_GAP
FIRST_DIVIDE_LEAD = (37, 38)                       # the first thread's load at s+42, or s+43 behind the second's issue
WAKER = 7                                          # ranks first, so its divide displaces the grinder's
GRINDER = 0
FOLLOWER = 2                                       # wakes with the waker and the sampler, ranked below both
FOLLOWER_QUIET = 20                                # cycles after the events without a host slot


def case_divide(threads):
    s = Script("divide", threads)
    s.load(program("divide.S"))
    s.write(CTRL, mc.FPP)
    s.fill(0x2800, [100, 7, 0xFFFFFF9C, 7, 0x7FFFFFFE, 0xFFFFFFFF, 12345, 0], comment="operands")
    for thread in range(threads):
        s.setup(thread, priority=thread, deadline=0xFFFF)
    for thread in (2, 3, 4, 5):
        s.setup(thread, pc="series")
    s.start(0x3C)
    s.wait(1500)
    s.wait_states({thread: SLEEPING for thread in (2, 3, 4, 5)}, comment="divides done")
    for thread in (2, 3, 4, 5):
        s.read_words(0x2000 + 128 * thread, 16, comment="thread %d quotients and remainders" % thread)

    # woken divide against a low-ranked one
    waker = 0x2000 + 128 * WAKER
    s.stop(1 << FOLLOWER)
    s.setup(WAKER, pc="waker", priority=0)
    s.setup(1, pc="sampler")
    s.setup(FOLLOWER, pc="follower")
    s.setup(GRINDER, pc="grind", priority=7)
    s.evmap({0: WAKER, 1: 1, 2: FOLLOWER})
    s.start((1 << WAKER) | (1 << 1) | (1 << FOLLOWER) | (1 << GRINDER))
    s.wait_states({WAKER: SLEEPING, 1: SLEEPING, FOLLOWER: SLEEPING})
    for trial in range(4):
        s.wait(150 + 37 * trial, comment="divider busy with thread %d" % GRINDER)
        s.event(0x7, comment="events 0 to 2 together")
        s.wait(FOLLOWER_QUIET, comment="no host slot while the woken threads issue")
        s.poll(waker + 4, trial + 1, comment="woken divide %d done" % trial)
        s.figure_latency(0, waker + 8, limit=0, exception=True, comment="CYCLE after a woken divide")
    s.wait_states({GRINDER: SLEEPING}, comment="low-ranked divides done")
    s.read_words(0x2000 + 128 * GRINDER, 2, comment="thread %d checksum" % GRINDER)
    s.read_words(waker + 16, 4, comment="woken quotients")
    s.read(0x2084, expect=4, comment="sampler count")
    checks = []
    delays = []
    for trial in range(4):
        delay = s.machine.peek_word(waker + 32 + 4 * trial)
        delays.append(delay)
        checks.append((waker + 32 + 4 * trial, None, DIVIDE_WAKE_LOW, DIVIDE_WAKE_HIGH))
    s.notes["woken divide delays"] = delays
    s.read(0x2000 + 128 * FOLLOWER + 4, expect=4, comment="follower count")
    follower = []
    for trial in range(4):
        address = 0x2000 + 128 * FOLLOWER + 32 + 4 * trial
        gap = s.machine.peek_word(address)
        follower.append(gap)
        checks.append((address, None, gap, gap))
    s.notes["follower gaps"] = follower
    s.run_checks(6, checks, comment="woken divide finishes without waiting for thread %d, follower on time" % GRINDER)

    # a woken divide behind another woken thread's divide
    first, second = 2, 3
    s.stop((1 << first) | (1 << second))
    s.setup(first, pc="waker", priority=1)
    s.setup(second, pc="waker", priority=0)
    for thread in (first, second):
        s.fill(0x2000 + 128 * thread + 4, [0, 0], comment="count and CYCLE of thread %d" % thread)
    s.evmap({0: WAKER, 1: 1, 2: first, 3: second})
    s.start((1 << first) | (1 << second))
    s.wait_states({first: SLEEPING, second: SLEEPING})
    s.event(1 << 2, comment="thread %d wakes to a divide" % first)
    s.event(1 << 3, delay=SECOND_DIVIDE_GAP - 2,
            comment="thread %d wakes to a divide %d cycles later" % (second, SECOND_DIVIDE_GAP))
    s.poll(0x2000 + 128 * second + 4, 1, comment="second woken divide done")
    s.figure_latency(3, 0x2000 + 128 * second + 8, limit=SECOND_DIVIDE_LATENCY, exception=True,
                     comment="CYCLE after the second woken divide")
    s.read(0x2000 + 128 * first + 4, expect=1, comment="first woken divide done")
    for thread in (first, second):
        s.read(0x2000 + 128 * thread + 16, comment="quotient of thread %d" % thread)
    low, high = FIRST_DIVIDE_LEAD
    s.run_checks(6, [(0x2000 + 128 * second + 8, 0x2000 + 128 * first + 8, low, high)],
                 comment="first woken divide kept the divider")
    s.read(STATE, comment="final states")
    s.end()
    return s


# RESETS
COUNTERS = (2, 3)
SLOW_THREAD = 0
JOB_THREAD = 1


def reset_script(name, threads):
    s = Script(name, threads)
    s.load(program("reset.S"))
    for thread in range(threads):
        s.fill(record(thread), [0, 0, 0, 0, 0], comment="record of thread %d" % thread)
    s.fill(0x2800, [0x0DD00000 + 0x10001 * index for index in range(16)], comment="host words")
    s.write(0x1F00, 0x13579BDF, comment="spare instruction word")
    s.write(CTRL, mc.LLF)
    s.evmap({3: 7, 30: 2})
    for thread in range(threads):
        s.setup(thread, priority=7 - thread, deadline=0x1000 + thread, runtime=0x20 + thread,
                share=10 + thread, hrtflag=thread & 1)
    s.event(1 << 3, comment="event for stopped thread 7")
    s.event(1 << 3, comment="again: overrun")
    s.read(MISS, expect=0x80)
    s.miss_expect(0x80)
    return s


def check_kept(s, threads):
    s.read(CTRL, expect=mc.LLF, comment="CTRL kept")
    s.read(EVMAP, expect=0x0000F000, comment="evmap0 kept")
    s.read(EVMAP + 12, expect=0x0A000000, comment="evmap3 kept")
    for thread in range(threads):
        s.read(thread_register(DEADLINE, thread), expect=0x1000 + thread)
        s.read(thread_register(SHARE, thread), expect=10 + thread)
    s.read(PENDING, expect=1 << 3, comment="pending kept")
    s.read(MISS, expect=0x80, comment="MISS kept")
    s.miss_expect(0x80)


def case_reset_core(threads):
    s = reset_script("reset_core", threads)
    for thread in COUNTERS:
        s.setup(thread, pc="counter")
    s.setup(SLOW_THREAD, pc="slow_writer")
    s.setup(JOB_THREAD, pc="job")
    s.start(0x0F)
    s.poll(record(SLOW_THREAD, 4), 1, comment="second slow store accepted")
    s.write(0x2840, 0x600DF00D, comment="host write just before the reset")
    s.reset_at(RESET_AT_PERIPH, CORE, 10, comment="core reset in the wait states of the second slow store")

    # first access, while the host port still sees the core in reset
    s.expect_error(0x1F00, write=True, data=0x0BAD0BAD, comment="first access after the core reset")
    s.wait(16)
    s.read(0x1F00, expect=0x13579BDF, comment="refused write changed nothing")

    # reset values
    s.read(INFO, expect=threads)
    for address in (CTRL, STATE, MISS, PENDING, HRT, EVMAP, EVMAP + 4, EVMAP + 8, EVMAP + 12):
        s.read(address, expect=0, comment="0x%04x after the core reset" % address)
    for thread in range(threads):
        for base, _ in PARAMETERS:
            s.read(thread_register(base, thread), expect=0)
        s.read(thread_register(CAUSE, thread), expect=0)
    s.read(INSTRET, expect=0, comment="nothing retired since the reset")
    s.read(CYCLE, mask=0xFFFF0000, expect=0, comment="cycle counter restarted")
    s.miss_expect(0)

    # memories kept
    for address in sorted(s.image):
        s.read(address, expect=s.image[address], comment="code kept")
    s.read_words(0x2800, 16, comment="host words kept")
    s.read(0x2840, expect=0x600DF00D)
    s.periph_expect(0x80000040, 0xCAFE0001, comment="first slow store")
    s.periph_expect(0x80000044, 0xCAFE0002, comment="slow store under way at the reset finished on the bus")

    # threads run again from the kept code
    s.write(CTRL, mc.FPP)
    s.setup(5, pc="periph_check")
    s.setup(JOB_THREAD, pc="job")
    s.start((1 << 5) | (1 << JOB_THREAD))
    s.wait_states({5: SLEEPING, JOB_THREAD: SLEEPING})
    s.read_words(record(5, 8), 3, comment="peripheral words after the reset")
    s.read(record(JOB_THREAD, 8), comment="job result")

    # a core reset while a host write waits for the core, which answers ERROR
    s.fill(0x2860, [0x5EED0001, 0x5EED1001, 0x5EED2001], comment="words around the cut write")
    s.reset_at(RESET_AT_HOST, CORE, 10, comment="core reset while the next host write waits")
    s.expect_error(0x2864, write=True, data=0x5EED1002, comment="write cut by the core reset")
    s.expect_error(0x3000, write=True, size=0, data=3, comment="first access after the core reset")
    s.wait(16)
    s.read(CTRL, expect=0)
    s.read(0x2860, expect=0x5EED0001, comment="word below the cut write kept")
    s.read(0x2868, expect=0x5EED2001, comment="word above the cut write kept")
    s.read(0x2864, mask=0, comment="cut write, done or not")
    s.run_checks(7, [(0x2864, None, 0x5EED1001, 0x5EED1002)], comment="cut write done in full or not at all")
    s.read(STATE, comment="final states")
    s.end()
    return s


def case_reset_fabric(threads):
    s = reset_script("reset_fabric", threads)
    for thread in COUNTERS:
        s.setup(thread, pc="counter")
    s.setup(SLOW_THREAD, pc="slow_reader")
    s.setup(JOB_THREAD, pc="job")
    s.start(0x0F)
    s.poll(record(SLOW_THREAD, 4), 2, comment="second slow load done")
    s.write(0x1F00, 0x2468ACE0, comment="host write just before the reset")
    s.reset_at(RESET_AT_PERIPH, FABRIC, 20, comment="fabric reset in the wait states of a slow load")

    # first access in the first cycle after the reset
    s.write(0x1F04, 0x0F1E2D3C, comment="first access after the fabric reset")
    s.read(0x1F04, expect=0x0F1E2D3C)
    s.read(0x1F00, expect=0x2468ACE0)

    # the core went on
    expected, mask = s.state_mask({2: RUNNING, 3: RUNNING, SLOW_THREAD: HALTED})
    s.read(STATE, mask=mask, expect=expected, comment="counters run, slow reader halted")
    s.check_thread(SLOW_THREAD, cause=mc.CAUSE_LOAD_BUS, trap_pc=s.symbol("slow_reader_loop"))
    check_kept(s, threads)
    s.wait_states({JOB_THREAD: SLEEPING}, comment="job done")
    s.read(record(JOB_THREAD, 8), comment="job result")
    s.read_words(0x2800, 16, comment="host words kept")

    # new peripheral transfers
    s.setup(4, pc="slow_writer")
    s.start(1 << 4)
    s.wait_states({4: SLEEPING})
    s.setup(5, pc="periph_check")
    s.start(1 << 5)
    s.wait_states({5: SLEEPING})
    s.read_words(record(5, 8), 3, comment="peripheral words after the reset")
    s.periph_expect(0x80000048)

    # a fabric reset while a host write waits for the core
    s.fill(0x2860, [0x5EED0001, 0x5EED1001, 0x5EED2001], comment="words around the cut write")
    s.reset_at(RESET_AT_HOST, FABRIC, 20, comment="fabric reset while the next host write waits")
    s.write(0x2864, 0x5EED1002, comment="write cut by the fabric reset")
    s.read(INFO, expect=threads, comment="first access after the fabric reset")
    s.read(0x2860, expect=0x5EED0001, comment="word below the cut write kept")
    s.read(0x2868, expect=0x5EED2001, comment="word above the cut write kept")
    s.read(0x2864, mask=0, comment="cut write, done or not")

    s.stop(sum(1 << thread for thread in COUNTERS))
    m = s.machine
    checks = [(record(thread), None, m.peek_word(record(thread)) // 2, 0x7FFFFFFF) for thread in COUNTERS]
    checks.append((0x2864, None, 0x5EED1001, 0x5EED1002))
    s.run_checks(7, checks, comment="counters ran through the reset, cut write done in full or not at all")
    s.end()
    return s


RUNS = [
    ("isa", case_isa),
    ("workload", case_workload),
    ("host", case_host),
    ("events", case_events),
    ("fpp", case_fpp),
    ("edf", case_edf),
    ("llf", case_llf),
    ("gp", case_gp),
    ("periph", case_periph),
    ("divide", case_divide),
    ("reset_core", case_reset_core),
    ("reset_fabric", case_reset_fabric),
]


def main(arguments):
    parser = argparse.ArgumentParser(prog="python3 -m model.make_cases")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--out", default=CASES)
    parser.add_argument("runs", nargs="*")
    options = parser.parse_args(arguments)
    total = 0
    for name, builder in RUNS:
        if options.runs and name not in options.runs:
            continue
        script = builder(options.threads)
        path = script.write_file(options.out, GENERATOR)
        words = sum(len(words) for words, _ in script.entries)
        print("%-13s %7d cycles %6d words" % (name, script.machine.cycle, words))
        if script.latencies:
            print("    event latencies %s" % script.latencies)
        for key, value in script.notes.items():
            print("    %s: %s" % (key, value))
        total += script.machine.cycle
    print("%-13s %7d cycles" % ("total", total))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
