import argparse
import re
import shutil
import sys
from pathlib import Path

import odb

RESULTS = "build/railhead/results/sky130hd/railhead/base"

IMEM = "sky130_sram_2kbyte_1rw1r_32x512_8"
REGFILE = "sky130_sram_1kbyte_1rw1r_32x256_8"
DMEM = "sky130_sram_1kbyte_1rw1r_8x1024_8"
EXPECTED = {IMEM: 4, REGFILE: 2, DMEM: 4}

# Register-file reads use port 1 of both copies, and the memories leave port 1 idle
OPEN_OUTPUTS = {REGFILE: "dout0", IMEM: "dout1", DMEM: "dout1"}
TIE = re.compile(r"__conb")


def default_database():
    final = Path(RESULTS) / "6_final.odb"
    return final if final.exists() else Path(RESULTS) / "3_place.odb"


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def loads(net, own):
    count = sum(1 for iterm in net.getITerms() if iterm.isInputSignal() and iterm.getInst() != own)
    return count + sum(1 for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")


def bus_name(pin):
    return pin.split("[")[0]


# CHECKS
def check(path, quiet=False):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    routed = any(net.getWire() is not None for net in block.getNets() if not net.isSpecial())
    failures = []

    def say(text):
        if not quiet:
            print(text)

    def fail(text):
        failures.append(text)
        say(f"FAIL  {text}")

    say(f"database {path}")
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
    for master, count in EXPECTED.items():
        found = sum(1 for inst in macros if inst.getMaster().getName() == master)
        if found != count:
            fail(f"{found} instances of {master}, {count} expected")

    totals = {"inputs": 0, "tied": 0, "supplies": 0, "outputs": 0, "open": 0, "routed": 0}
    say(f"{'macro':34} {'inputs':>7} {'tied':>5} {'supply':>7} {'outputs':>8} {'open':>5}  open buses")
    for inst in macros:
        master = inst.getMaster().getName()
        row = {key: 0 for key in totals}
        open_buses = set()
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            net = iterm.getNet()
            kind = iterm.getSigType()
            where = f"{inst.getName()}/{pin}"

            # Supplies
            if kind in ("POWER", "GROUND"):
                if net is None or net.getSigType() != kind:
                    fail(f"{where} supply pin is not on a {kind.lower()} net")
                else:
                    row["supplies"] += 1
                continue

            # Inputs
            if iterm.isInputSignal():
                source = driver(net) if net is not None else None
                if source is None:
                    fail(f"{where} input has no driver")
                    continue
                row["inputs"] += 1
                if isinstance(source, odb.dbITerm) and TIE.search(source.getInst().getMaster().getName()):
                    row["tied"] += 1
                if routed:
                    if net.getWire() is None:
                        fail(f"{where} input net {net.getName()} has no wires")
                    else:
                        row["routed"] += 1
                continue

            # Outputs
            used = net is not None and loads(net, inst) > 0
            if used:
                row["outputs"] += 1
            elif OPEN_OUTPUTS.get(master) == bus_name(pin):
                row["open"] += 1
                open_buses.add(bus_name(pin))
            else:
                fail(f"{where} output drives nothing and is not one of the unused ports")

        say(f"{inst.getName():34} {row['inputs']:7} {row['tied']:5} {row['supplies']:7} {row['outputs']:8} "
            f"{row['open']:5}  {', '.join(sorted(open_buses)) or '-'}")
        for key in totals:
            totals[key] += row[key]

    say(f"{'all ' + str(len(macros)) + ' macros':34} {totals['inputs']:7} {totals['tied']:5} {totals['supplies']:7} "
        f"{totals['outputs']:8} {totals['open']:5}")
    say("intentionally open: " + ", ".join(f"{bus} of {master}" for master, bus in OPEN_OUTPUTS.items()))
    if routed:
        say(f"routing: {totals['routed']} of {totals['inputs']} input nets have wires")
    else:
        say("routing: not judged, the database has no signal wires yet")
    return failures, routed


# SELF-TEST
def self_test(path, work):
    """Disconnect one macro input in a copy and show that the check fails on it."""
    work.mkdir(parents=True, exist_ok=True)
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    lane = next(inst for inst in block.getInsts() if inst.getMaster().getName() == DMEM)
    iterm = lane.findITerm("addr0[3]")
    iterm.disconnect()
    broken = work / "disconnected_input.odb"
    odb.write_db(db, str(broken))
    print(f"self-test: {lane.getName()}/addr0[3] disconnected in {broken}")
    failures, _ = check(broken, quiet=True)
    for text in failures:
        print(f"self-test: FAIL  {text}")
    caught = any("addr0[3]" in text for text in failures)
    print(f"self-test: {'caught' if caught else 'NOT caught'}")
    broken.unlink()
    return caught


def main():
    arguments = [word for word in sys.argv[1:] if word != "--"]
    parser = argparse.ArgumentParser(prog="check_macro_pins.py")
    parser.add_argument("--db", default=None, help="default: 6_final.odb, else 3_place.odb")
    parser.add_argument("--self-test", action="store_true", help="also show the check failing on a damaged copy")
    parser.add_argument("--work", default="build/checks/macro_pins")
    options = parser.parse_args(arguments)

    path = Path(options.db) if options.db else default_database()
    if not path.is_file():
        print(f"FAIL  {path} is missing")
        return 1
    failures, routed = check(path)
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} macro pins, {len(failures)} faults" + ("" if routed else "; routing not judged yet"))
    passed = not failures
    if options.self_test:
        work = Path(options.work)
        shutil.rmtree(work, ignore_errors=True)
        passed = self_test(path, work) and passed
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
