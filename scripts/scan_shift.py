import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

RESULTS = "build/railhead/results/sky130hd/railhead/base"
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
LIBERTY = f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
SRAM_MODELS = f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog"
SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"]
BENCH = "tests/scan_shift_tb.sv"

CHAIN_CLOCKS = ["clk_core"] * 7 + ["clk_fabric"]
SEEDS = [1, 2]     # two random starts stand in for X, which Verilator does not have
EXTRA_CYCLES = 200

SCAN_FLOP = re.compile(r"__sdf")
REPEATER = re.compile(r"__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)")
INVERTER = re.compile(r"__(inv|clkinv)")
CLOCK_GATE = re.compile(r"__s?dlclkp")


def default_database():
    final = Path(RESULTS) / "6_final.odb"
    return final if final.exists() else Path(RESULTS) / "3_place.odb"


# DATABASE
def read_database(database, netlist):
    """Trace every chain back from its scan output, and write the netlist."""
    import odb
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(str(database))
    design.evalTclString(f"write_verilog {netlist}")
    block = design.getBlock()

    def driver(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm
        return None

    def clock_of(inst):
        net = inst.findITerm("CLK").getNet()
        for _ in range(200):
            source = driver(net) if net is not None else None
            if source is None:
                return None
            if isinstance(source, odb.dbBTerm):
                return source.getName()
            master = source.getInst().getMaster().getName()
            if REPEATER.search(master):
                net = source.getInst().findITerm("A").getNet()
            elif CLOCK_GATE.search(master):
                net = source.getInst().findITerm("CLK").getNet()
            else:
                return None
        return None

    scan_flops = {inst.getName(): inst for inst in block.getInsts() if SCAN_FLOP.search(inst.getMaster().getName())}
    chains = []
    for index in range(len(CHAIN_CLOCKS)):
        port = block.findBTerm(f"scan_out[{index}]")
        net = port.getNet() if port is not None else None
        flops, inverted, problem = [], 0, None
        for _ in range(len(scan_flops) + 10000):
            source = driver(net) if net is not None else None
            if source is None:
                problem = f"net {net.getName() if net else '(none)'} has no driver"
                break
            if isinstance(source, odb.dbBTerm):
                if source.getName() != f"scan_in[{index}]":
                    problem = f"reaches port {source.getName()}"
                break
            inst = source.getInst()
            master = inst.getMaster().getName()
            if SCAN_FLOP.search(master) and source.getMTerm().getName() == "Q":
                if inst.getName() in flops:
                    problem = f"loops at {inst.getName()}"
                    break
                flops.append(inst.getName())
                net = inst.findITerm("SCD").getNet()
            elif REPEATER.search(master):
                inverted ^= bool(INVERTER.search(master))
                net = inst.findITerm("A").getNet()
            else:
                problem = f"passes {inst.getName()} ({master})"
                break
        clocks = sorted({str(clock_of(scan_flops[name])) for name in flops})
        chains.append({"flops": flops[::-1], "inverted": int(inverted), "problem": problem, "clocks": clocks})
    return chains, sorted(scan_flops)


# CELL MODELS
# Zero-delay models written from the Liberty functions, which Verilator builds far
# faster than the kit's primitive-based models.
def liberty_expression(text):
    text = text.strip().replace("*", "&").replace("+", "|").replace("!", "~")
    if text in ("0", "1"):
        return f"1'b{text}"
    return text


def edge_of(condition, cell):
    found = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", condition)
    if not found:
        raise ValueError(f"{cell}: cannot model the condition {condition!r}")
    return ("negedge " if found[1] else "posedge ") + found[2], liberty_expression(condition)


def cell_model(name, body):
    pins = re.findall(r'\n        pin \("(\w+)"\) \{(.*?)\n        \}', body, re.DOTALL)
    inputs = [pin for pin, text in pins if re.search(r'direction : "input"', text)]
    outputs = [(pin, text) for pin, text in pins if re.search(r'direction : "output"', text)]
    ports = inputs + [pin for pin, _ in outputs]
    lines = [f"module {name} ({', '.join(ports)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin, _ in outputs]

    if "clock_gating_integrated_cell" in body:
        enables = " | ".join(pin for pin in ("GATE", "SCE") if pin in inputs)
        lines += ["  reg enable;", f"  always_latch if (!CLK) enable = {enables};", "  assign GCLK = CLK & enable;"]
        return "\n".join(lines + ["endmodule", ""])

    flop = re.search(r'\n        ff \("(\w+)","(\w+)"\) \{(.*?)\n        \}', body, re.DOTALL)
    if re.search(r'\n        latch \(', body):
        raise ValueError(f"{name}: latches are not modelled")
    if flop:
        state, inverse, text = flop.groups()
        fields = dict(re.findall(r'(\w+) : "([^"]*)"', text))
        clock, _ = edge_of(fields["clocked_on"], name)
        events = [clock]
        branches = []
        for field, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if field in fields:
                event, condition = edge_of(fields[field], name)
                events.append(event)
                branches.append(f"if ({condition}) {state} <= {value};")
        branches.append(f"{state} <= {liberty_expression(fields['next_state'])};")
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @({' or '.join(events)}) " + " else ".join(branches)]

    for pin, text in outputs:
        function = re.search(r'function : "([^"]*)"', text)
        if not function:
            raise ValueError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {liberty_expression(function[1])};")
    return "\n".join(lines + ["endmodule", ""])


def write_cell_models(netlist, models):
    used = set(re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s", netlist.read_text(), re.MULTILINE))
    text = Path(LIBERTY).read_text()
    written = set()
    parts = []
    for found in re.finditer(r'\n    cell \("(\w+)"\) \{', text):
        name = found[1]
        if name not in used:
            continue
        end = text.find('\n    cell ("', found.end())
        parts.append(cell_model(name, text[found.end():end if end > 0 else len(text)]))
        written.add(name)
    # Tap cells have no Liberty and no signal pins
    source = netlist.read_text()
    for name in sorted(used - written):
        if not re.search(rf"^\s*{name}\s+\S+\s*\(\s*[^)\s]", source, re.MULTILINE):
            parts.append(f"module {name};\nendmodule\n")
            written.add(name)
    missing = used - written
    if missing:
        raise ValueError(f"no Liberty cell for {', '.join(sorted(missing))}")
    models.write_text("\n".join(parts))


def write_sram_models(folder):
    """Copies of the kit's models that print nothing."""
    paths = []
    for sram in SRAMS:
        text = Path(f"{SRAM_MODELS}/{sram}.v").read_text()
        text = text.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0")
        text = re.sub(r"\$display\(.*\);", ";", text)
        path = folder / f"{sram}.v"
        path.write_text(text)
        paths.append(path)
    return paths


# SIMULATION
def simulate(netlist, work, cycles):
    work.mkdir(parents=True, exist_ok=True)
    models = work / "cells.v"
    try:
        write_cell_models(netlist, models)
    except ValueError as error:
        print(f"FAIL  {error}")
        return None
    srams = write_sram_models(work)
    build = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb",
             "-Mdir", str(work / "obj"), "-o", "scan_sim", "--timescale", "1ns/1ps",
             "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-CFLAGS", "-O1", str(models), *map(str, srams), str(netlist), BENCH]
    with open(work / "build.log", "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f"FAIL  Verilator could not build the bench; see {work / 'build.log'}")
            return None
    runs = []
    for seed in SEEDS:
        command = [str(work / "obj" / "scan_sim"), f"+cycles={cycles}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        (work / f"seed{seed}.log").write_text(result.stdout + result.stderr)
        measured = {}
        for line in result.stdout.splitlines():
            found = re.match(r"CHAIN (\d+) LENGTH (\d+|none)(?: INVERTED (\d))?", line)
            if found:
                measured[int(found[1])] = (None if found[2] == "none" else int(found[2]), int(found[3] or 0))
        if result.returncode != 0 or "SCAN DONE" not in result.stdout or len(measured) != len(CHAIN_CLOCKS):
            print(f"FAIL  the seed {seed} run did not finish; see {work / f'seed{seed}.log'}")
            return None
        runs.append(measured)
    return runs


# JUDGE
def judge(chains, scan_flops, runs, quiet=False):
    failures = []

    def fail(text):
        failures.append(text)
        if not quiet:
            print(f"FAIL  {text}")

    if not quiet:
        print(f"{'chain':5} {'clock':10} {'traced':>7} " + " ".join(f"{'seed ' + str(seed):>7}" for seed in SEEDS))
    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        measured = [run[index] for run in runs]
        if not quiet:
            print(f"{index:5} {CHAIN_CLOCKS[index]:10} {length:7} "
                  + " ".join(f"{'none' if value is None else value:>7}" for value, _ in measured))
        if chain["problem"]:
            fail(f"chain {index} traced from scan_out[{index}] {chain['problem']}")
        if chain["clocks"] != [CHAIN_CLOCKS[index]]:
            fail(f"chain {index} holds flops of {', '.join(chain['clocks'])}, {CHAIN_CLOCKS[index]} expected")
        for seed, (value, inverted) in zip(SEEDS, measured):
            if value is None:
                fail(f"chain {index}: with seed {seed} the pattern never came out whole")
            elif value != length or inverted != chain["inverted"]:
                fail(f"chain {index}: with seed {seed} the pattern came out after {value} shifts"
                     + (" inverted" if inverted else "") + f", {length} traced")

    stitched = [name for chain in chains for name in chain["flops"]]
    if sorted(stitched) != scan_flops:
        fail(f"{len(scan_flops)} scan flops, {len(set(stitched))} on chains ({len(stitched) - len(set(stitched))} twice)")

    for clock in sorted(set(CHAIN_CLOCKS)):
        lengths = [len(chain["flops"]) for chain, name in zip(chains, CHAIN_CLOCKS) if name == clock]
        spread = max(lengths) - min(lengths)
        if not quiet:
            print(f"{clock}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")
        if spread > 1:
            fail(f"{clock} chains differ by {spread} flops")
    return failures


# SELF-TEST
def self_test(netlist, chains, scan_flops, work, cycles):
    """Tie one SCD low in a copy of the netlist and show that its chain fails."""
    work.mkdir(parents=True, exist_ok=True)
    chain = chains[3]["flops"]
    victim = chain[len(chain) // 2]
    plain = victim.replace("\\", "")
    escaped = plain if re.fullmatch(r"\w+", plain) else "\\" + plain + " "
    text = netlist.read_text()
    start = text.find(f" {escaped} (")
    pin = re.compile(r"\.SCD\([^)]*\)")
    found = pin.search(text, start) if start >= 0 else None
    if found is None:
        print(f"self-test: could not find {victim} in {netlist}")
        return False
    broken = work / "tied_scd.v"
    broken.write_text(text[:found.start()] + ".SCD(1'b0)" + text[found.end():])
    print(f"self-test: SCD of {victim} (chain 3) tied low in {broken}")
    runs = simulate(broken, work, cycles)
    failures = ["the simulation did not run"] if runs is None else judge(chains, scan_flops, runs, quiet=True)
    for text in failures:
        print(f"self-test: FAIL  {text}")
    caught = any(text.startswith("chain 3:") for text in failures)
    print(f"self-test: {'caught' if caught else 'NOT caught'}")
    return caught


def main():
    arguments = [word for word in sys.argv[1:] if word != "--"]
    parser = argparse.ArgumentParser(prog="scan_shift.py")
    parser.add_argument("--db", default=None, help="default: 6_final.odb, else 3_place.odb")
    parser.add_argument("--self-test", action="store_true", help="also show the check failing on a broken chain")
    parser.add_argument("--work", default="build/checks/scan")
    options = parser.parse_args(arguments)

    database = Path(options.db) if options.db else default_database()
    if not database.is_file():
        print(f"FAIL  {database} is missing")
        return 1
    work = Path(options.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    netlist = work / "railhead_scan.v"
    chains, scan_flops = read_database(database, netlist)
    print(f"database {database}, netlist {netlist}")

    cycles = max(len(chain["flops"]) for chain in chains) * 2 + EXTRA_CYCLES
    print(f"shift at 40 ns on both clocks, scan_mode = 1, scan_en = 1, {cycles} cycles")
    print(f"Verilator is two-state, so every flop and SRAM bit starts random, from seeds {SEEDS}")
    runs = simulate(netlist, work / "clean", cycles)
    if runs is None:
        return 1
    failures = judge(chains, scan_flops, runs)
    print(f"{'FAIL' if failures else 'PASS'} scan shift, {len(failures)} faults")
    passed = not failures
    if options.self_test:
        passed = self_test(netlist, chains, scan_flops, work / "self_test", cycles) and passed
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
