import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

RESULTS = "build/railhead/results/sky130hd/railhead/base"
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_MODELS = f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM_MODELS = f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog"
SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"]
BENCH = "tests/xprop_tb.sv"


# MODELS
# The SRAM models name their array in a $display before declaring it, which Icarus
# rejects. The copies print nothing.
def write_sram_models(folder):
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
def simulate(netlist, work):
    work.mkdir(parents=True, exist_ok=True)
    srams = write_sram_models(work)
    program = work / "xprop.vvp"
    build = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-s", "xprop_tb", "-o", str(program),
             f"{CELL_MODELS}/primitives.v", f"{CELL_MODELS}/sky130_fd_sc_hd.v", *map(str, srams), str(netlist), BENCH]
    result = subprocess.run(build, capture_output=True, text=True)
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(f"FAIL  Icarus could not build the bench; see {work / 'build.log'}")
        return None
    result = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True, timeout=900)
    (work / "run.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("XPROP ")]
    if result.returncode != 0 or not any(line.startswith("XPROP DONE") for line in lines):
        print(f"FAIL  the simulation did not finish; see {work / 'run.log'}")
        return None
    return lines


def judge(lines, quiet=False):
    unknown = [line.split()[1] for line in lines if " X in " in line]
    known = [line.split()[1] for line in lines if " known, " in line]
    if not quiet:
        for line in lines:
            print(line)
    if not known and not unknown:
        return ["no outputs were judged"]
    return [f"{name} unknown after reset" for name in unknown]


# SELF-TEST
def self_test(netlist, work):
    """Give hs_hreadyout a flop with no reset that holds its own value, in a copy of the netlist."""
    work.mkdir(parents=True, exist_ok=True)
    text = netlist.read_text()
    found = re.search(r"sky130_fd_sc_hd__df[rs]tp_\d+\s+(\S+)\s*\((?:(?!\);).)*?\.Q\(hs_hreadyout\)(?:(?!\);).)*?\);",
                      text, re.DOTALL)
    if found is None:
        print("self-test: no reset flop drives hs_hreadyout")
        return False
    cell = f"sky130_fd_sc_hd__dfxtp_1 {found[1]} (\n    .CLK(clk_fabric),\n    .D(hs_hreadyout),\n    .Q(hs_hreadyout)\n  );"
    broken = work / "hreadyout_without_reset.v"
    broken.write_text(text[:found.start()] + cell + text[found.end():])
    print(f"self-test: {found[1]} replaced by a flop without reset in {broken}")
    lines = simulate(broken, work)
    failures = ["the simulation did not run"] if lines is None else judge(lines, quiet=True)
    for failure in failures:
        print(f"self-test: FAIL  {failure}")
    caught = any(failure.startswith("hs_hreadyout") for failure in failures)
    print(f"self-test: {'caught' if caught else 'NOT caught'}")
    return caught


def main():
    parser = argparse.ArgumentParser(prog="xprop.py")
    parser.add_argument("--netlist", default=f"{RESULTS}/1_2_yosys.v")
    parser.add_argument("--self-test", action="store_true", help="also show the check failing on a damaged copy")
    parser.add_argument("--work", default="build/checks/xprop")
    options = parser.parse_args()

    netlist = Path(options.netlist)
    if not netlist.is_file():
        print(f"FAIL  {netlist} is missing")
        return 1
    work = Path(options.work)
    shutil.rmtree(work, ignore_errors=True)
    print(f"netlist {netlist}, kit cell models in Icarus (four-state), both resets released, inputs idle")
    lines = simulate(netlist, work / "clean")
    if lines is None:
        return 1
    failures = judge(lines)
    print(f"{'FAIL' if failures else 'PASS'} xprop, {len(failures)} outputs unknown")
    passed = not failures
    if options.self_test:
        passed = self_test(netlist, work / "self_test") and passed
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
