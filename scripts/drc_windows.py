import argparse
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
DECK = f"{PDK_ROOT}/sky130A/libs.tech/klayout/drc/sky130A_mr.drc"
RESULTS = "build/railhead/results/sky130hd/railhead/base"
TOP = "railhead"
SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"]

# Each window holds one SRAM with 3 um of the block around it. Markers within 1 um
# of the cut come from the cut itself (wires and wells ending at it), so only
# the SRAM and the 2 um band around it are judged.
MARGIN = 3.0
CUT_BAND = 1.0
WINDOWS_AT_ONCE = 4
DECK_THREADS = 2
DECK_MINUTES = 20

# Metal, via and local interconnect layers whose pin (16) and fill (28) shapes are
# drawn metal on the wafer
METAL_LAYERS = [67, 68, 69, 70, 71, 72]
DRAWING, PIN, FILL = 20, 16, 28

# Self-test: a via3 cut 0.1 um below the lowest via3 of an SRAM's supply ring
SELF_TEST_GAP = 0.1
VIA3 = (70, 44)


# WINDOWS
def load(gds):
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.cell(TOP)
    if top is None:
        raise RuntimeError(f"{gds} has no cell {TOP}")
    return layout, top


def draw_pins_and_fill(layout):
    for layer in METAL_LAYERS:
        drawing = layout.layer(layer, DRAWING)
        for purpose in (PIN, FILL):
            source = layout.find_layer(layer, purpose)
            if source is None:
                continue
            for cell in layout.each_cell():
                cell.shapes(drawing).insert(cell.shapes(source))


def srams_of(layout, top):
    """Each SRAM instance of the top cell, as (name, box in um)."""
    found = []
    for instance in top.each_inst():
        master = instance.cell.name
        if master in SRAMS:
            box = instance.dbbox()
            found.append((f"{master} at ({box.left:.2f}, {box.bottom:.2f})", box))
    return found


def write_window(layout, top, box, path):
    window = box.enlarged(MARGIN, MARGIN)
    clip = layout.clip(top.cell_index(), window)
    layout.cell(clip).name = "window"
    options = db.SaveLayoutOptions()
    options.select_cell(clip)
    layout.write(str(path), options)
    layout.prune_cell(clip, -1)
    return window


# DECK
def run_deck(gds, report, log):
    command = ["klayout", "-b", "-r", DECK, "-rd", f"input={gds}", "-rd", "top_cell=window",
               "-rd", f"report={report}", "-rd", "feol=true", "-rd", "beol=true", "-rd", "offgrid=true",
               "-rd", f"thr={DECK_THREADS}"]
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=DECK_MINUTES * 60).returncode
        except subprocess.TimeoutExpired:
            return f"the deck timed out after {DECK_MINUTES} minutes; see {log}"
    if status != 0:
        return f"the deck exited {status}; see {log}"
    if not report.is_file():
        return f"the deck wrote no report; see {log}"
    return None


def markers(report):
    """Every marker of the report as (rule, box in um); raises on a value it cannot place."""
    database = rdb.ReportDatabase("")
    database.load(str(report))
    found = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        box = db.DBox()
        for value in item.each_value():
            if value.is_edge_pair():
                box += value.edge_pair().bbox()
            elif value.is_polygon():
                box += value.polygon().bbox()
            elif value.is_box():
                box += value.box()
            elif value.is_edge():
                box += value.edge().bbox()
        if box.empty():
            raise RuntimeError(f"a {rule} marker in {report} has no shape")
        found.append((rule, box))
    return found


def judge(name, window, found):
    judged = window.enlarged(-CUT_BAND, -CUT_BAND)
    faults = [(rule, box) for rule, box in found if judged.contains(box.p1) and judged.contains(box.p2)]
    return faults, len(found) - len(faults)


def check_window(folder, name, window):
    failure = run_deck(folder / "window.gds", folder / "drc.lyrdb", folder / "drc.log")
    if failure:
        return name, window, None, 0, failure
    try:
        faults, at_cut = judge(name, window, markers(folder / "drc.lyrdb"))
    except RuntimeError as error:
        return name, window, None, 0, str(error)
    return name, window, faults, at_cut, None


def check(gds, work, quiet=False):
    """Faults as (window, rule, box), or None when a window could not be judged."""
    work.mkdir(parents=True, exist_ok=True)
    layout, top = load(gds)
    draw_pins_and_fill(layout)
    srams = srams_of(layout, top)
    if not srams:
        print(f"FAIL  no SRAM instance in {gds}")
        return None
    windows = []
    for index, (name, box) in enumerate(srams):
        folder = work / f"window_{index}"
        folder.mkdir(parents=True, exist_ok=True)
        windows.append((folder, name, write_window(layout, top, box, folder / "window.gds")))
    with ThreadPoolExecutor(WINDOWS_AT_ONCE) as pool:
        results = list(pool.map(lambda window: check_window(*window), windows))

    faults = []
    broken = False
    for name, window, found, at_cut, failure in results:
        if failure:
            print(f"FAIL  {name}: {failure}")
            broken = True
            continue
        if not quiet:
            print(f"{name}: window ({window.left:.2f}, {window.bottom:.2f}) to ({window.right:.2f}, "
                  f"{window.top:.2f}), {len(found)} markers, {at_cut} within {CUT_BAND} um of the cut not judged")
        for rule, box in found:
            faults.append((name, rule, box))
            if not quiet:
                print(f"FAIL  {rule} at ({box.center().x:.3f}, {box.center().y:.3f}) um, {name}")
    return None if broken else faults


# SELF-TEST
def self_test(gds, work):
    """A via3 cut 0.1 um from an SRAM's own via3, in a copy of the GDS, must fail via3.2."""
    work.mkdir(parents=True, exist_ok=True)
    layout, top = load(gds)
    srams = srams_of(layout, top)
    if not srams:
        print("self-test: no SRAM instance")
        return False
    name, box = srams[0]
    via3 = layout.find_layer(*VIA3)
    lowest = None
    shapes = top.begin_shapes_rec_touching(via3, box)
    while not shapes.at_end():
        cut = shapes.shape().dbbox().transformed(shapes.dtrans())
        if box.contains(cut.p1) and (lowest is None or (cut.bottom, cut.left) < (lowest.bottom, lowest.left)):
            lowest = cut
        shapes.next()
    if lowest is None:
        print(f"self-test: {name} has no via3")
        return False
    added = db.DBox(lowest.left, lowest.bottom - SELF_TEST_GAP - lowest.height(), lowest.right,
                    lowest.bottom - SELF_TEST_GAP)
    top.shapes(via3).insert(added)
    broken = work / "via3_too_close.gds"
    layout.write(str(broken))
    print(f"self-test: via3 {added} added {SELF_TEST_GAP} um below {name}'s via3 {lowest}, in {broken}")
    faults = check(broken, work / "windows", quiet=True)
    caught = faults is not None and any(rule == "via3.2" and box.overlaps(added.enlarged(0.01, 0.01))
                                        for window, rule, box in faults)
    for window, rule, box in faults or []:
        print(f"self-test: {rule} at ({box.center().x:.3f}, {box.center().y:.3f}) um, {window}")
    print(f"self-test: {'caught' if caught else 'NOT caught'}")
    return caught


def main():
    parser = argparse.ArgumentParser(prog="drc_windows.py")
    parser.add_argument("--gds", default=f"{RESULTS}/6_final.gds")
    parser.add_argument("--work", default="build/checks/drc_windows")
    parser.add_argument("--self-test", action="store_true", help="also show the check failing on a damaged copy")
    options = parser.parse_args()

    gds = Path(options.gds)
    if not gds.is_file():
        print(f"FAIL  {gds} is missing")
        return 1
    if not Path(DECK).is_file():
        print(f"FAIL  {DECK} is missing")
        return 1
    work = Path(options.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    print(f"GDS {gds}: {Path(DECK).name} (front end, back end, grid) on a window around each SRAM, "
          f"with pin and fill shapes drawn as metal")
    faults = check(gds, work / "clean")
    passed = faults is not None and not faults
    if faults is not None:
        print(f"{'PASS' if passed else 'FAIL'} drc_windows, {len(faults)} markers")
    if options.self_test:
        passed = self_test(gds, work / "self_test") and passed
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
