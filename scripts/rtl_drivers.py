import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_MODELS = f"{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog"
SRAM_MODELS = f"{PDK_ROOT}/sky130A/libs.ref/sky130_sram_macros/verilog"
SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"]
LINT_MINUTES = 5

# Synthesis ties an undriven net to 0 (setundef -zero), so the netlist, the layout and
# the two-state bench all see a port that the RTL leaves floating as a constant 0.
# Only the RTL shows it.
DAMAGE = ("rh_periph_master.sv", "assign pm_hmastlock = 1'b0;\n", "pm_hmastlock")

WARNING = re.compile(r"^%Warning-(UNDRIVEN|MULTIDRIVEN): (\S+?):(\d+):\d+: (.*)$")


def rtl_files(rtl):
    files = json.loads(Path("design.json").read_text())["files"]
    return [rtl / Path(name).relative_to("rtl") for name in files]


# LINT
def lint(rtl, work):
    """Faults as (file, line, text), or None and a reason when Verilator did not run to its end."""
    work.mkdir(parents=True, exist_ok=True)
    sources = rtl_files(rtl)
    models = [Path(f"{CELL_MODELS}/primitives.v"), Path(f"{CELL_MODELS}/sky130_fd_sc_hd.v"),
              *[Path(f"{SRAM_MODELS}/{sram}.v") for sram in SRAMS]]
    missing = [str(path) for path in [*sources, *models] if not path.is_file()]
    if missing:
        return None, f"missing {', '.join(missing)}"
    if shutil.which("verilator") is None:
        return None, "verilator is not on PATH"
    command = ["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP",
               "-Wwarn-UNDRIVEN", "-Wwarn-MULTIDRIVEN", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--top-module", "railhead", *map(str, models), *map(str, sources)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=LINT_MINUTES * 60)
    except subprocess.TimeoutExpired:
        return None, f"Verilator timed out after {LINT_MINUTES} minutes"
    log = work / "lint.log"
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return None, f"Verilator exited {result.returncode}; see {log}"

    # Every message line must be one of the two kinds asked for
    faults = []
    for line in (result.stdout + result.stderr).splitlines():
        if not line.startswith("%"):
            continue
        found = WARNING.match(line)
        if found is None:
            return None, f"unexpected message in {log}: {line}"
        faults.append((Path(found[2]).name, int(found[3]), f"{found[1]}: {found[4]}"))
    return faults, None


def check(rtl, work, quiet=False):
    faults, reason = lint(rtl, work)
    if faults is None:
        print(f"FAIL  {reason}")
        return None
    if not quiet:
        for name, line, text in faults:
            print(f"FAIL  {name}:{line} {text}")
    return faults


# SELF-TEST
def self_test(rtl, work):
    """The lint must name the peripheral master's lock output once its tie to 0 is taken out."""
    copy = work / "rtl"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(rtl, copy)
    name, line, signal = DAMAGE
    path = copy / name
    text = path.read_text()
    if text.count(line) != 1:
        print(f"self-test: {name} does not hold '{line.strip()}' once")
        return False
    path.write_text(text.replace(line, ""))
    print(f"self-test: '{line.strip()}' taken out of {path}")
    faults = check(copy, work, quiet=True)
    caught = faults is not None and any(f"'{signal}'" in text and "UNDRIVEN" in text for _, _, text in faults)
    for file, number, text in faults or []:
        print(f"self-test: {file}:{number} {text}")
    print(f"self-test: {'caught' if caught else 'NOT caught'}")
    return caught


def main():
    parser = argparse.ArgumentParser(prog="rtl_drivers.py")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--work", default="build/checks/rtl_drivers")
    parser.add_argument("--self-test", action="store_true", help="also show the check failing on a damaged copy")
    options = parser.parse_args()

    rtl = Path(options.rtl)
    work = Path(options.work)
    shutil.rmtree(work, ignore_errors=True)
    print(f"RTL in {rtl}: Verilator lint for signals without a driver or with more than one")
    faults = check(rtl, work / "clean")
    passed = faults is not None and not faults
    if faults is not None:
        print(f"{'PASS' if passed else 'FAIL'} rtl_drivers, {len(faults)} faults")
    if options.self_test:
        passed = self_test(rtl, work / "self_test") and passed
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
