import argparse
import sys

from . import machine as mc
from .asm import assemble
from .make_cases import main as make_cases


def trace(arguments):
    parser = argparse.ArgumentParser(prog="python3 -m model trace")
    parser.add_argument("program")
    parser.add_argument("--start", action="append", default=[], metavar="THREAD=LABEL")
    parser.add_argument("--cycles", type=int, default=2000)
    parser.add_argument("--event", action="append", default=[], metavar="CYCLE=MASK")
    options = parser.parse_args(arguments)

    image, symbols = assemble(options.program)
    m = mc.Machine(strict=False)
    m.trace = []
    for address, word in image.items():
        m.host_access(address, True, 2, word)
    for item in options.start or ["0=0"]:
        thread, label = item.split("=")
        pc = symbols[label] if label in symbols else int(label, 0)
        m.host_access(0x3100 + 0x20 * int(thread), True, 2, pc)
        m.host_access(0x300C, True, 2, 1 << int(thread))
    events = sorted((int(cycle, 0), int(mask, 0)) for cycle, mask in (item.split("=") for item in options.event))
    for _ in range(options.cycles):
        while events and events[0][0] <= m.cycle:
            m.raise_event(events.pop(0)[1])
        m.step()
    print("\n".join(m.trace))
    for thread in m.threads:
        print("thread %d %s pc 0x%04x cause %d retired %d"
              % (thread.number, mc.STATE_NAMES[thread.state], thread.pc, thread.cause, thread.retired))
    for address in range(mc.DMEM_BASE, mc.DMEM_BASE + mc.DMEM_BYTES, 4):
        error, value = m.host_access(address, False, 2)
        if value is not None:
            print("0x%04x: 0x%08x" % (address, value))
    return 0


if len(sys.argv) > 1 and sys.argv[1] == "trace":
    sys.exit(trace(sys.argv[2:]))
sys.exit(make_cases(sys.argv[1:]))
