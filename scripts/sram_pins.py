import argparse
import json
import os
import shutil
import signal
import subprocess
import sys
from pathlib import Path

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_MODELS = f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM_MODELS = f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog"
SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"]
BENCH = ["tb/host_master_bfm.sv", "tests/sram_pins_tb.sv"]
BUILD_MINUTES = 20
RUN_MINUTES = 5

# The row and data selects fall back to the flops with the core reset
DAMAGES = [("rh_lsu.sv", "host_select_q ?", "host_access ?"),
           ("rh_fetch.sv", "if (host_row[bank])", "if (host_hit[bank])")]


# MODELS
# The SRAM models print every access, so the copies are quiet.
def write_sram_models(folder):
    paths = []
    for sram in SRAMS:
        text = Path(f"{SRAM_MODELS}/{sram}.v").read_text()
        path = folder / f"{sram}.v"
        path.write_text(text.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0"))
        paths.append(path)
    return paths


def rtl_files(rtl):
    files = json.loads(Path("design.json").read_text())["files"]
    return [rtl / Path(name).relative_to("rtl") for name in files]


# Verilator starts make and the compiler, so a time-out ends the whole group. The
# inner make must not join the jobserver of a make that called this script.
def run(command, log, minutes):
    environment = {**os.environ, "MAKEFLAGS": "", "MFLAGS": ""}
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                   start_new_session=True)
        try:
            return process.wait(timeout=minutes * 60)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


# SIMULATION
def simulate(rtl, work):
    """Build and run the bench on the RTL folder; the bench's lines, or a reason why it did not run."""
    work.mkdir(parents=True, exist_ok=True)
    sources = rtl_files(rtl)
    cells = [Path(f"{CELL_MODELS}/primitives.v"), Path(f"{CELL_MODELS}/sky130_fd_sc_hd.v")]
    kit_srams = [Path(f"{SRAM_MODELS}/{sram}.v") for sram in SRAMS]
    missing = [str(path) for path in [*sources, *map(Path, BENCH), *cells, *kit_srams] if not path.is_file()]
    if missing:
        return None, f"missing {', '.join(missing)}"
    if shutil.which("verilator") is None:
        return None, "verilator is not on PATH"
    srams = write_sram_models(work)
    build = ["verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
             "-DFUNCTIONAL", "-DUNIT_DELAY=", "--top-module", "sram_pins_tb", "--Mdir", str(work / "obj"), "-o", "sram_pins",
             *map(str, cells), *map(str, srams), *map(str, sources), *BENCH]
    status = run(build, work / "build.log", BUILD_MINUTES)
    if status != 0:
        reason = "timed out" if status is None else "failed"
        return None, f"the Verilator build {reason}; see {work / 'build.log'}"
    status = run([str(work / "obj" / "sram_pins")], work / "run.log", RUN_MINUTES)
    lines = (work / "run.log").read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL")]
    if status is None:
        return None, f"the simulation timed out after {RUN_MINUTES} minutes; see {work / 'run.log'}"
    if not verdicts:
        return None, f"the simulation ended without a verdict (exit {status}); see {work / 'run.log'}"
    return lines, None


def judge(lines, quiet=False):
    if not quiet:
        for line in lines:
            if not line.startswith("- "):
                print(line)
    verdict = [line for line in lines if line.startswith("BENCH ")][-1]
    return [] if verdict == "BENCH PASS" else [verdict]


# SELF-TEST
def self_test(rtl, work):
    """Let the row and data selects of both memories come from flops with the core reset, in a copy of the RTL."""
    shutil.rmtree(work, ignore_errors=True)
    damaged = work / "rtl"
    shutil.copytree(rtl, damaged)
    for name, original, replacement in DAMAGES:
        path = damaged / name
        text = path.read_text()
        if original not in text:
            print(f"self-test: '{original}' is not in {path}")
            return False
        path.write_text(text.replace(original, replacement))
        print(f"self-test: '{original}' replaced by '{replacement}' in {path}")
    lines, reason = simulate(damaged, work)
    if lines is None:
        print(f"self-test: FAIL  {reason}")
        return False
    failures = judge(lines, quiet=True)
    pins = [line for line in lines if "pins changed between clk0 edges" in line]
    for line in pins[:8]:
        print(f"self-test: {line}")
    caught = bool(failures) and any("u_lane" in line for line in pins) and any("u_bank" in line for line in pins)
    print(f"self-test: {'caught' if caught else 'NOT caught'}")
    return caught


def main():
    parser = argparse.ArgumentParser(prog="sram_pins.py")
    parser.add_argument("--rtl", default="rtl", help="RTL folder with the files of design.json")
    parser.add_argument("--self-test", action="store_true", help="also show the check failing on a damaged copy")
    parser.add_argument("--work", default="build/sram_pins/base")
    options = parser.parse_args()

    rtl = Path(options.rtl)
    work = Path(options.work)
    shutil.rmtree(work / "clean", ignore_errors=True)
    print(f"RTL {rtl}, kit SRAM and cell models in Verilator, a host write to each memory cut by rst_core_n")
    lines, reason = simulate(rtl, work / "clean")
    failures = [reason] if lines is None else judge(lines)
    if options.self_test and not failures and not self_test(rtl, work / "self_test"):
        failures.append("the self-test did not catch the damaged copy")
    summary = "; ".join(failures) if failures else "no pin changed under a write, memories intact"
    self_tested = ", with self-test" if options.self_test else ""
    print(f"{'FAIL' if failures else 'PASS'} sram pins on {rtl}{self_tested}: {summary}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
