import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

RESULTS = "build/railhead/results/sky130hd/railhead/base"
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LIBERTY = {
    "slow": "sky130_fd_sc_hd__ss_100C_1v60.lib",
    "fast": "sky130_fd_sc_hd__ff_n40C_1v95.lib",
}
SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"]
VIEWS = "build/railhead/views"

# Port 0 of all ten macros and port 1 of both register-file copies run on clk_core.
# Register-file port 0 only writes, so no flop captures data behind it.
SRAM_CLOCKS = [f"u_fetch.u_imem.u_bank{i}/clk0" for i in range(4)] \
    + [f"u_lsu.u_dmem.u_lane{i}/clk0" for i in range(4)] \
    + [f"u_operand.u_regfile.u_copy_{copy}/{pin}" for copy in "ab" for pin in ("clk0", "clk1")]
WRITE_ONLY = {f"u_operand.u_regfile.u_copy_{copy}/clk0" for copy in "ab"}
SRAM_DOMAIN = "clk_core"

REPEATER = re.compile(r"__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)")
CLOCK_GATE = re.compile(r"__s?dlclkp")
DATA_DEPTH = 4   # logic levels searched from a read-data pin to its capturing flops


def default_database():
    final = Path(RESULTS) / "6_final.odb"
    return final if final.exists() else Path(RESULTS) / "4_cts.odb"


# ONE CORNER
# Each corner is timed in a session of its own, so that every arrival belongs to
# exactly one library set.
def measure(database, sdc, corner):
    import odb
    from openroad import Design, Tech, Timing

    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"read_liberty {PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lib/{CELL_LIBERTY[corner]}")
    for sram in SRAMS:
        design.evalTclString(f"read_liberty {VIEWS}/{sram}.lib")
    design.readDb(str(database))
    design.evalTclString(f"read_sdc {sdc}")
    design.evalTclString(f"source {FLOW_HOME}/platforms/sky130hd/setRC.tcl")
    design.evalTclString("set_propagated_clock [all_clocks]")
    design.evalTclString("estimate_parasitics -placement")
    timing = Timing(design)
    block = design.getBlock()

    def driver(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm
        return None

    def root(pin):
        """The clock port behind a sink, through repeaters and clock gates, and the cell that drives the sink."""
        net = pin.getNet()
        first = None
        for _ in range(200):
            source = driver(net) if net is not None else None
            if source is None:
                return None, first
            if isinstance(source, odb.dbBTerm):
                return source.getName(), first or source.getName()
            master = source.getInst().getMaster().getName()
            first = first or master
            if REPEATER.search(master):
                net = source.getInst().findITerm("A").getNet()
            elif CLOCK_GATE.search(master):
                net = source.getInst().findITerm("CLK").getNet()
            else:
                return None, first
        return None, first

    def arrival(pin):
        value = timing.getPinArrival(pin, Timing.Rise)
        return None if timing.isTimeInf(value) else value * 1e9

    # Flops of each domain
    flops = {}
    untimed = []
    for inst in block.getInsts():
        clock_pin = inst.findITerm("CLK")
        if clock_pin is None or CLOCK_GATE.search(inst.getMaster().getName()) or inst.findITerm("Q") is None:
            continue
        port, _ = root(clock_pin)
        latency = arrival(clock_pin)
        if port is not None and latency is not None:
            flops.setdefault(port, {})[inst.getName()] = latency
        else:
            untimed.append(inst.getName())

    # SRAM clock pins and the flops behind their read data
    srams = {}
    for name in SRAM_CLOCKS:
        instance, pin_name = name.split("/")
        inst = block.findInst(instance)
        pin = inst.findITerm(pin_name) if inst is not None else None
        if pin is None:
            srams[name] = {"found": False}
            continue
        port, first = root(pin)
        captured = set()
        frontier = [iterm for iterm in inst.getITerms()
                    if iterm.isOutputSignal() and iterm.getMTerm().getName().startswith(f"dout{pin_name[-1]}")]
        for _ in range(DATA_DEPTH):
            following = []
            for iterm in frontier:
                net = iterm.getNet()
                if net is None:
                    continue
                for load in net.getITerms():
                    if not load.isInputSignal():
                        continue
                    cell = load.getInst()
                    if cell.getName() in flops.get(SRAM_DOMAIN, {}):
                        captured.add(cell.getName())
                    elif not cell.getMaster().isBlock():
                        following.extend(out for out in cell.getITerms() if out.isOutputSignal())
            frontier = following
        srams[name] = {"found": True, "root": port, "driver": first, "latency": arrival(pin), "captured": sorted(captured)}
    return {"flops": flops, "srams": srams, "untimed": untimed}


# JUDGE
def summary(values):
    return min(values), max(values), sum(values) / len(values)


def judge(results):
    failures = []
    print("insertion delay with placement-estimated parasitics, SRAM clock pins counted in clk_core")
    print(f"{'corner':6} {'domain':10} {'sinks':>6} {'min ns':>7} {'max ns':>7} {'mean ns':>8} {'skew ns':>8}")
    for corner, data in results.items():
        for domain in sorted(data["flops"]):
            latencies = list(data["flops"][domain].values())
            if domain == SRAM_DOMAIN:
                latencies += [sram["latency"] for sram in data["srams"].values() if sram.get("latency") is not None]
            low, high, mean = summary(latencies)
            print(f"{corner:6} {domain:10} {len(latencies):6} {low:7.3f} {high:7.3f} {mean:8.3f} {high - low:8.3f}")
        for domain in ("clk_core", "clk_fabric"):
            if domain not in data["flops"]:
                failures.append(f"{corner}: no flops found on {domain}")
        if data["untimed"]:
            print(f"{corner:6} {len(data['untimed'])} flops reach no clock port or have no arrival, such as {data['untimed'][0]}")

    print()
    print(f"{'corner':6} {'SRAM clock pin':34} {'driver':28} {'ns':>6} {'flops':>6} {'skew min':>9} {'skew max':>9}")
    for corner, data in results.items():
        core = data["flops"].get(SRAM_DOMAIN, {})
        for name, sram in data["srams"].items():
            if not sram["found"]:
                failures.append(f"{name} is missing")
                continue
            if sram["root"] != SRAM_DOMAIN or sram["latency"] is None:
                reached = f"reaches {sram['root']}" if sram["root"] else "reaches no clock port"
                failures.append(f"{corner}: {name} is off the {SRAM_DOMAIN} tree ({reached}, driven by {sram['driver'] or 'nothing'})")
                continue
            if sram["driver"] == SRAM_DOMAIN:
                failures.append(f"{corner}: {name} hangs on the clock port with no tree buffer")
            skews = [core[flop] - sram["latency"] for flop in sram["captured"]]
            if name in WRITE_ONLY:
                print(f"{corner:6} {name:34} {sram['driver']:28} {sram['latency']:6.3f} {'write port':>26}")
            elif skews:
                low, high, _ = summary(skews)
                print(f"{corner:6} {name:34} {sram['driver']:28} {sram['latency']:6.3f} {len(skews):6} {low:9.3f} {high:9.3f}")
                if low < 0:
                    failures.append(f"{corner}: {name} is clocked {-low:.3f} ns after its earliest capture flop")
            else:
                failures.append(f"{corner}: no capturing flop found behind {name}")
    print("skew = capturing flop's clock arrival minus the SRAM clock pin's, never below 0")
    return failures


def run_corners(database, sdc, work):
    results = {}
    for corner in CELL_LIBERTY:
        output = work / f"{corner}.json"
        log = work / f"{corner}.log"
        command = ["openroad", "-python", "-no_splash", "-exit", __file__, "--",
                   "--db", str(database), "--sdc", str(sdc), "--corner", corner, "--output", str(output)]
        with open(log, "w") as stream:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
        if status != 0 or not output.is_file():
            print(f"FAIL  the {corner} corner's session ended with status {status}; see {log}")
            return None
        results[corner] = json.loads(output.read_text())
    return results


# SELF-TEST
def self_test(database, sdc, work, clean):
    """Damage two SRAM clock pins in copies and show the check failing on each."""
    import odb

    # Register-file clock pin off the tree
    db = odb.dbDatabase.create()
    odb.read_db(db, str(database))
    block = db.getChip().getBlock()
    inst = block.findInst("u_operand.u_regfile.u_copy_b")
    pin = inst.findITerm("clk1")
    pin.disconnect()
    net = odb.dbNet_create(block, "self_test_floating_clock")
    pin.connect(net)
    broken = work / "sram_clock_off_tree.odb"
    odb.write_db(db, str(broken))
    print(f"self-test: {inst.getName()}/clk1 moved to a net of its own in {broken}")
    caught = damaged_fails(broken, sdc, work / "self_test_off_tree", "u_copy_b/clk1")

    # The read port with the most margin clocked late, behind four delay cells at its pin
    margins = {}
    for name, sram in clean["slow"]["srams"].items():
        core = clean["slow"]["flops"].get(SRAM_DOMAIN, {})
        skews = [core[flop] - sram["latency"] for flop in sram.get("captured", []) if flop in core]
        if name not in WRITE_ONLY and skews and sram.get("latency") is not None:
            margins[name] = min(skews)
    target = max(margins, key=margins.get)
    instance, pin_name = target.split("/")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(database))
    block = db.getChip().getBlock()
    inst = block.findInst(instance)
    pin = inst.findITerm(pin_name)
    net = pin.getNet()
    x, y = inst.getLocation()
    master = db.findMaster("sky130_fd_sc_hd__dlygate4sd3_1")
    for index in range(4):
        delay = odb.dbInst_create(block, master, f"self_test_late_clock_{index}")
        delay.setLocation(x, y)
        delay.setPlacementStatus("PLACED")
        following = odb.dbNet_create(block, f"self_test_late_clock_net_{index}")
        delay.findITerm("A").connect(net)
        delay.findITerm("X").connect(following)
        net = following
    pin.disconnect()
    pin.connect(net)
    broken = work / "sram_clock_late.odb"
    odb.write_db(db, str(broken))
    print(f"self-test: four delay cells put in front of {target} ({margins[target]:.3f} ns ahead at slow) in {broken}")
    expected = f"slow: {target} is clocked"
    already = [text for text in judge_quietly(clean) if text.startswith(expected)]
    caught = damaged_fails(broken, sdc, work / "self_test_late", expected, already) and caught
    return caught


def damaged_fails(broken, sdc, work, expected, already=()):
    """A fault the clean database already has counts only if the damage adds 1 ns or more to it."""
    work.mkdir(parents=True, exist_ok=True)
    results = run_corners(broken, sdc, work)
    failures = ["a corner session failed"] if results is None else judge_quietly(results)
    for text in failures:
        print(f"self-test: FAIL  {text}")
    found = [text for text in failures if expected in text]
    lateness = lambda text: float(re.search(r"clocked (\S+) ns", text).group(1))
    if found and already:
        found = [text for text in found if lateness(text) >= lateness(already[0]) + 1.0]
    caught = bool(found)
    print(f"self-test: {expected} {'caught' if caught else 'NOT caught'}")
    broken.unlink()
    return caught


def judge_quietly(results):
    saved = sys.stdout
    sys.stdout = open(os.devnull, "w")
    try:
        return judge(results)
    finally:
        sys.stdout.close()
        sys.stdout = saved


def main():
    arguments = [word for word in sys.argv[1:] if word != "--"]
    parser = argparse.ArgumentParser(prog="check_clocks.py")
    parser.add_argument("--db", default=None, help="default: 6_final.odb, else 4_cts.odb")
    parser.add_argument("--sdc", default=None, help="default: the .sdc beside the database")
    parser.add_argument("--self-test", action="store_true", help="also show the check failing on a damaged copy")
    parser.add_argument("--work", default="build/checks/clocks")
    parser.add_argument("--corner", choices=sorted(CELL_LIBERTY), help=argparse.SUPPRESS)
    parser.add_argument("--output", help=argparse.SUPPRESS)
    options = parser.parse_args(arguments)

    database = Path(options.db) if options.db else default_database()
    sdc = Path(options.sdc) if options.sdc else database.with_suffix(".sdc")
    if options.corner:
        Path(options.output).write_text(json.dumps(measure(database, sdc, options.corner)))
        return 0

    for path in (database, sdc):
        if not path.is_file():
            print(f"FAIL  {path} is missing")
            return 1
    work = Path(options.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    print(f"database {database}, constraints {sdc}")
    print("SRAM clock arrivals use the macros' typical Liberty at both corners, so they are estimates")
    results = run_corners(database, sdc, work)
    if results is None:
        return 1
    failures = judge(results)
    for text in failures:
        print(f"FAIL  {text}")
    print(f"{'FAIL' if failures else 'PASS'} clocks, {len(failures)} faults")
    passed = not failures
    if options.self_test:
        passed = self_test(database, sdc, work, results) and passed
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
