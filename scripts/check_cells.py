import argparse
import os
import re
import shutil
import sys
from pathlib import Path

NETLIST = "build/railhead/results/sky130hd/railhead/base/1_2_yosys.v"
LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"

# The specification plans about 38,000 cells, and synthesis may hold 1.5 times that
PLANNED_CELLS = 38000
SIZE_RATIO = 1.5

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}


# LIBERTY
def cell_kinds(liberty, wanted):
    """Buffer, tie, physical or logic for each wanted cell, read from its pins."""
    kinds = {}
    text = liberty.read_text()
    for found in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.MULTILINE):
        name = found[1]
        if name not in wanted:
            continue
        body = text[found.end():text.find("\n    cell (", found.end())]
        inputs = set()
        functions = []
        for pin in re.finditer(r'\n        pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n        \}', body, re.DOTALL):
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin[2])
            function = re.search(r'function\s*:\s*"([^"]*)"', pin[2])
            if direction and direction[1] == "input":
                inputs.add(pin[1])
            elif direction and direction[1] == "output":
                functions.append(function[1].strip("() ") if function else None)
        if not functions:
            kinds[name] = "physical"
        elif not inputs:
            kinds[name] = "tie"
        elif len(functions) == 1 and functions[0] in inputs:
            kinds[name] = "buffer"
        else:
            kinds[name] = "logic"
    return kinds


# NETLIST
def count(netlist, liberty):
    masters = [match[1] for match in INSTANCE.finditer(netlist.read_text()) if match[1] not in KEYWORDS]
    used = set(masters)
    kinds = cell_kinds(liberty, used)
    for name in used - set(kinds):
        kinds[name] = "macro" if name.startswith("sky130_sram_") else "unknown"
    totals = {}
    for name in masters:
        totals[kinds[name]] = totals.get(kinds[name], 0) + 1
    unknown = sorted(name for name in used if kinds[name] == "unknown")
    return totals, unknown


def judge(netlist, liberty):
    totals, unknown = count(netlist, liberty)
    limit = int(PLANNED_CELLS * SIZE_RATIO)
    logic = totals.get("logic", 0)
    print(f"netlist       {netlist}")
    print(f"all cells     {sum(totals.values())}")
    for kind in ("logic", "buffer", "tie", "macro", "physical"):
        print(f"  {kind:11} {totals.get(kind, 0)}")
    if unknown:
        print(f"FAIL cells    no Liberty for {', '.join(unknown)}")
        return False
    if logic == 0:
        print("FAIL cells    no logic cells found")
        return False
    verdict = "PASS" if logic <= limit else "FAIL"
    print(f"{verdict} cells    {logic} logic cells, at most {limit} ({SIZE_RATIO} x {PLANNED_CELLS} planned)")
    return verdict == "PASS"


# SELF-TEST
def self_test(netlist, liberty, work):
    """Copy the netlist and add inverter pairs until the logic count passes the limit."""
    work.mkdir(parents=True, exist_ok=True)
    grown = work / "grown.v"
    totals, _ = count(netlist, liberty)
    extra = int(PLANNED_CELLS * SIZE_RATIO) - totals.get("logic", 0) + 1
    lines = [f"  sky130_fd_sc_hd__inv_1 self_test_{i} (.A(self_test_net_{i}), .Y(self_test_net_{i + 1}));"
             for i in range(max(extra, 1))]
    text = netlist.read_text()
    end = text.rfind("endmodule")
    grown.write_text(text[:end] + "\n".join(lines) + "\n" + text[end:])
    print(f"self-test: {max(extra, 1)} inverters added in {grown}")
    caught = not judge(grown, liberty)
    print(f"self-test: {'caught' if caught else 'NOT caught'}")
    return caught


def main():
    parser = argparse.ArgumentParser(prog="check_cells.py")
    parser.add_argument("--netlist", default=NETLIST)
    parser.add_argument("--liberty", default=str(Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / LIBERTY))
    parser.add_argument("--self-test", action="store_true", help="also show the check failing on a grown copy")
    parser.add_argument("--work", default="build/checks/cells")
    options = parser.parse_args()

    netlist = Path(options.netlist)
    liberty = Path(options.liberty)
    for path in (netlist, liberty):
        if not path.is_file():
            print(f"FAIL cells    {path} is missing")
            return 1
    passed = judge(netlist, liberty)
    if options.self_test:
        work = Path(options.work)
        shutil.rmtree(work, ignore_errors=True)
        passed = self_test(netlist, liberty, work) and passed
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
