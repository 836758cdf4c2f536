import argparse
import re
import shutil
import sys
import tomllib
from pathlib import Path

import odb

RESULTS = "build/railhead/results/sky130hd/railhead/base"

# PLAN FIGURES
RING = 20.0                 # routing only, between every macro and the core edge
KEEPOUT = 10.0              # around every macro
FACING = 40.0               # a macro side this close to the core edge faces the ring
TARGET_UTILIZATION = 45.0   # routed database
# Clock tree, hold and repair buffers add about 8 points after placement
PLACED_WARNING = TARGET_UTILIZATION - 8.0

IMEM = "sky130_sram_2kbyte_1rw1r_32x512_8"
REGFILE = "sky130_sram_1kbyte_1rw1r_32x256_8"
DMEM = "sky130_sram_1kbyte_1rw1r_8x1024_8"

WEST_PORTS = ["clk_core", "clk_fabric", "rst_core_n", "rst_fabric_n", "scan_en", "scan_mode", "scan_in*", "scan_out*"]
NORTH_PORTS = ["hs_*"]
SOUTH_WEST_PORTS = ["event_in*", "deadline_miss*"]
SOUTH_EAST_PORTS = ["pm_*"]

CHAIN_CLOCKS = ["clk_core"] * 7 + ["clk_fabric"]
MAX_ROUTING_LAYER = "met4"
GRID_LAYER = "met5"

BUFFER = re.compile(r"__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)")
CLOCK_GATE = re.compile(r"__s?dlclkp")
SCAN_FLOP = re.compile(r"__sdf")
PLAIN_FLOP = re.compile(r"__e?df")
NOT_COUNTED = re.compile(r"__(fill|decap)")


class Report:
    def __init__(self, quiet=False):
        self.results = {}
        self.quiet = quiet

    def say(self, verdict, check, text):
        if verdict == "FAIL" or check not in self.results:
            self.results[check] = verdict
        if not self.quiet:
            print(f"{verdict:5} {check:14} {text}")

    def passed(self, check, text):
        self.say("PASS", check, text)

    def failed(self, check, text):
        self.say("FAIL", check, text)

    def warn(self, check, text):
        if not self.quiet:
            print(f"{'WARN':5} {check:14} {text}")
        self.results.setdefault(check, "PASS")

    def failures(self):
        return sorted(check for check, verdict in self.results.items() if verdict == "FAIL")


def matches(patterns, name):
    return any(re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) for pattern in patterns)


def union_area(boxes):
    """Area covered by axis-aligned boxes (x1, y1, x2, y2)."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# DATABASE ACCESS
class Layout:
    def __init__(self, path):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, str(path))
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.core = self.box(self.block.getCoreArea())
        self.die = self.box(self.block.getDieArea())
        self.macros = [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]
        self.cells = [inst for inst in self.block.getInsts() if not inst.getMaster().isBlock()]

    def box(self, rect):
        return tuple(value / self.dbu for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

    def macros_of(self, master):
        return [inst for inst in self.macros if inst.getMaster().getName() == master]

    def legalized(self):
        """Whether every standard cell stands on a row, as after detailed placement."""
        rows = {row.getOrigin()[1] for row in self.block.getRows()}
        return all(inst.getLocation()[1] in rows for inst in self.cells if inst.isPlaced())

    def routed(self):
        return any(net.getWire() is not None for net in self.block.getNets() if not net.isSpecial())


def driver(net):
    """The output iterm or input port that drives a net."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def through_buffers(net, extra=()):
    """The driver of a net, seen through buffers, inverters and the cells whose masters match extra."""
    for _ in range(1000):
        source = driver(net) if net is not None else None
        if not isinstance(source, odb.dbITerm):
            return source
        master = source.getInst().getMaster().getName()
        if BUFFER.search(master):
            name = "A"
        elif any(pattern.search(master) for pattern in extra):
            name = "CLK"
        else:
            return source
        net = source.getInst().findITerm(name).getNet()
    return None


def clock_of(inst):
    pin = inst.findITerm("CLK") or inst.findITerm("CLK_N")
    source = through_buffers(pin.getNet() if pin else None, extra=[CLOCK_GATE])
    return source.getName() if isinstance(source, odb.dbBTerm) else None


# SETTINGS
def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*(?:#.*)?$", line)
        if found:
            settings[found[1]] = found[2]
    return settings


def check_settings(report, settings, stitched):
    layer = settings.get("MAX_ROUTING_LAYER")
    if layer == MAX_ROUTING_LAYER:
        report.passed("layers", f"MAX_ROUTING_LAYER = {layer}")
    else:
        report.failed("layers", f"MAX_ROUTING_LAYER = {layer} (the plan's signals stay on met1 to {MAX_ROUTING_LAYER})")

    # The flow must buffer and time the scan enable and the reset bypass, which case analysis would hold constant
    if settings.get("RAILHEAD_SCAN_FREE") != "1":
        report.failed("scan_settings", "RAILHEAD_SCAN_FREE is not 1, so the flow holds scan_en and scan_mode by case analysis")

    chains = settings.get("RAILHEAD_SCAN_CHAINS")
    if chains is None:
        if stitched:
            report.warn("scan_settings", "RAILHEAD_SCAN_CHAINS is not set; the stitched database is judged instead")
        else:
            report.failed("scan_settings", "RAILHEAD_SCAN_CHAINS is not set and the database has no stitched chains")
        return
    words = chains.split()
    planned = [clock for clock, count in zip(words[0::2], words[1::2]) for _ in range(int(count))]
    if planned == CHAIN_CLOCKS:
        report.passed("scan_settings", f"RAILHEAD_SCAN_CHAINS = {chains}: {len(planned)} chains")
    else:
        report.failed("scan_settings", f"RAILHEAD_SCAN_CHAINS = {chains}; the SDC and the plan want seven clk_core chains, then one clk_fabric chain")


# UTILIZATION
def check_utilization(report, layout):
    core = layout.core
    blocked = []
    for inst in layout.macros:
        x1, y1, x2, y2 = layout.box(inst.getBBox())
        x1, y1, x2, y2 = x1 - KEEPOUT, y1 - KEEPOUT, x2 + KEEPOUT, y2 + KEEPOUT
        x1 = core[0] if x1 - core[0] < FACING - KEEPOUT else x1
        y1 = core[1] if y1 - core[1] < FACING - KEEPOUT else y1
        x2 = core[2] if core[2] - x2 < FACING - KEEPOUT else x2
        y2 = core[3] if core[3] - y2 < FACING - KEEPOUT else y2
        blocked.append((max(x1, core[0]), max(y1, core[1]), min(x2, core[2]), min(y2, core[3])))
    placeable = (core[2] - core[0]) * (core[3] - core[1]) - union_area(blocked)

    counted = 0.0
    for inst in layout.cells:
        master = inst.getMaster()
        if master.isFiller() or NOT_COUNTED.search(master.getName()):
            continue
        counted += master.getWidth() * master.getHeight() / layout.dbu ** 2
    rows = sum((row.getBBox().dx() * row.getBBox().dy()) / layout.dbu ** 2 for row in layout.block.getRows())
    utilization = 100.0 * counted / placeable
    text = (f"{utilization:.1f}% ({counted / 1e6:.3f} mm2 of cells over {placeable / 1e6:.3f} mm2 "
            f"outside macros, keep-outs and ring; rows {rows / 1e6:.3f} mm2)")

    if layout.routed():
        if utilization > TARGET_UTILIZATION:
            report.failed("utilization", text + f", routed, above {TARGET_UTILIZATION:g}%")
        else:
            report.passed("utilization", text + ", routed")
    elif utilization > TARGET_UTILIZATION:
        # Placement can only grow from here, so the routed target is already lost.
        report.failed("utilization", text + f", placed, already above the routed target of {TARGET_UTILIZATION:g}%")
    elif utilization > PLACED_WARNING:
        report.warn("utilization", text + f", placed; the tree and repair will likely take it past {TARGET_UTILIZATION:g}%")
    else:
        report.passed("utilization", text + ", placed")
    return utilization


# RING AND KEEP-OUTS
def check_ring_and_keepouts(report, layout):
    core = layout.core
    rows = [layout.box(row.getBBox()) for row in layout.block.getRows()]
    # Global placement overlaps macros freely, so before legalization only the rows are judged
    legal = layout.legalized()
    cells = [(inst, layout.box(inst.getBBox())) for inst in layout.cells if inst.isPlaced()] if legal else []
    close, ring_faults, keepout_faults = [], [], []
    for inst in layout.macros:
        name = inst.getName()
        x1, y1, x2, y2 = layout.box(inst.getBBox())
        gaps = {"west": x1 - core[0], "south": y1 - core[1], "east": core[2] - x2, "north": core[3] - y2}
        close += [f"{name} {side} {gap:.2f} um" for side, gap in gaps.items() if gap < RING - 0.005]

        strips = {
            "west": (core[0], y1 - KEEPOUT, x1, y2 + KEEPOUT),
            "south": (x1 - KEEPOUT, core[1], x2 + KEEPOUT, y1),
            "east": (x2, y1 - KEEPOUT, core[2], y2 + KEEPOUT),
            "north": (x1 - KEEPOUT, y2, x2 + KEEPOUT, core[3]),
        }
        for side, strip in strips.items():
            if gaps[side] >= FACING:
                continue
            if any(overlap(row, strip) for row in rows):
                ring_faults.append(f"a row between {name} and the {side} core edge")
            ring_faults += [f"{cell.getName()} between {name} and the {side} core edge"
                            for cell, box in cells if overlap(box, strip)][:3]

        halo = (x1 - KEEPOUT, y1 - KEEPOUT, x2 + KEEPOUT, y2 + KEEPOUT)
        if any(overlap(row, halo) for row in rows):
            keepout_faults.append(f"a row inside the keep-out of {name}")
        keepout_faults += [f"{cell.getName()} inside the keep-out of {name}" for cell, box in cells if overlap(box, halo)][:3]

    if close:
        report.failed("ring", f"{len(close)} macro sides closer than {RING:g} um to the core edge: {', '.join(close[:4])}")
    elif ring_faults:
        report.failed("ring", f"{len(ring_faults)} faults in the routing ring: {'; '.join(ring_faults[:4])}")
    else:
        report.passed("ring", f"{len(layout.macros)} macros at least {RING:g} um from the core edge, "
                      f"no row{'' if legal else ' (cells not legalized yet)'} between them and it")
    if keepout_faults:
        report.failed("keepouts", f"{len(keepout_faults)} faults: {'; '.join(keepout_faults[:4])}")
    else:
        report.passed("keepouts", f"no row{' or cell' if legal else ' (cells not legalized yet)'} within {KEEPOUT:g} um of a macro")


# PINS
def check_pins(report, layout):
    die = layout.die
    imem = [layout.box(inst.getBBox()) for inst in layout.macros_of(IMEM)]
    regfile = [layout.box(inst.getBBox()) for inst in layout.macros_of(REGFILE)]
    dmem = [layout.box(inst.getBBox()) for inst in layout.macros_of(DMEM)]
    if not (imem and regfile and dmem):
        report.failed("pins", "the SRAMs that bound the hub columns are missing")
        return
    hub_west = (max(box[2] for box in imem), min(box[0] for box in regfile))
    hub_east = (max(box[2] for box in regfile), min(box[0] for box in dmem))
    middle = (min(box[1] for box in imem) + max(box[3] for box in imem)) / 2
    band = (max(box[3] for box in imem if box[3] < middle), min(box[1] for box in imem if box[1] > middle))

    faults, counted = [], 0
    for bterm in layout.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = list(bterm.getBPins())
        if not pins:
            faults.append(f"{name} has no pin")
            continue
        counted += 1
        x1, y1, x2, y2 = layout.box(pins[0].getBBox())
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        edges = {"west": x1 - die[0], "east": die[2] - x2, "south": y1 - die[1], "north": die[3] - y2}
        edge = min(edges, key=edges.get)
        layers = {box.getTechLayer().getName() for pin in pins for box in pin.getBoxes()}
        if any(layer.startswith("met") and int(layer[3:]) > int(MAX_ROUTING_LAYER[3:]) for layer in layers):
            faults.append(f"{name} on {', '.join(sorted(layers))}")

        if matches(WEST_PORTS, name):
            wanted, span, along = "west", band, y
        elif matches(NORTH_PORTS, name):
            wanted, span, along = "north", hub_west, x
        elif matches(SOUTH_WEST_PORTS, name):
            wanted, span, along = "south", hub_west, x
        elif matches(SOUTH_EAST_PORTS, name):
            wanted, span, along = "south", hub_east, x
        else:
            faults.append(f"{name} is in no group of the port table")
            continue
        if edge != wanted:
            faults.append(f"{name} on the {edge} edge, not the {wanted}")
        elif not span[0] <= along <= span[1]:
            faults.append(f"{name} at {along:.1f} um, outside {span[0]:.1f} to {span[1]:.1f} um")

    if faults:
        report.failed("pins", f"{len(faults)} of {counted} pins misplaced: {'; '.join(faults[:5])}")
    else:
        report.passed("pins", f"{counted} pins on their edges; hub west {hub_west[0]:.1f} to {hub_west[1]:.1f} um, "
                      f"hub east {hub_east[0]:.1f} to {hub_east[1]:.1f} um, band {band[0]:.1f} to {band[1]:.1f} um")


# MACRO ORIENTATIONS
def check_orientations(report, layout):
    faults, checked = [], 0

    def centre(inst):
        x1, y1, x2, y2 = layout.box(inst.getBBox())
        return (x1 + x2) / 2, (y1 + y2) / 2

    def expect(inst, wanted, where):
        nonlocal checked
        checked += 1
        found = str(inst.getOrient())
        if found != wanted:
            faults.append(f"{inst.getName()} ({where}) is {found}, not {wanted}")

    middle = (layout.core[1] + layout.core[3]) / 2
    banks = layout.macros_of(IMEM)
    if len(banks) != 4:
        faults.append(f"{len(banks)} instruction banks, not 4")
    else:
        for inst in banks:
            x, y = centre(inst)
            north = y > middle
            in_west = x == min(centre(other)[0] for other in banks if (centre(other)[1] > middle) == north)
            # Port 0 faces the band, and every bank is mirrored so its left-edge pins face east
            wanted = "MY" if north else "R180"
            expect(inst, wanted, f"{'north' if north else 'south'}-{'west' if in_west else 'east'} bank")

    copies = layout.macros_of(REGFILE)
    if len(copies) != 2:
        faults.append(f"{len(copies)} register-file copies, not 2")
    for inst in copies:
        north = centre(inst)[1] > middle
        expect(inst, "MX" if north else "R0", "north copy" if north else "south copy")
        if inst.getName().endswith("u_copy_a") != north:
            faults.append(f"{inst.getName()} stands against the {'north' if north else 'south'} ring")

    lanes = layout.macros_of(DMEM)
    if len(lanes) != 4:
        faults.append(f"{len(lanes)} data lanes, not 4")
    for inst in lanes:
        north = centre(inst)[1] > middle
        expect(inst, "R0" if north else "MX", "north lane" if north else "south lane")

    if faults:
        report.failed("orientations", f"{len(faults)} faults: {'; '.join(faults[:4])}")
    else:
        report.passed("orientations", f"{checked} macros as planned")


# SCAN CHAINS
def trace_chains(layout):
    """{index: [flops from scan_in to scan_out]} of the stitched chains, and the faults met."""
    chains, faults = {}, []
    for index in range(len(CHAIN_CLOCKS)):
        scan_out = layout.block.findBTerm(f"scan_out[{index}]")
        if scan_out is None:
            faults.append(f"no port scan_out[{index}]")
            continue
        source = through_buffers(scan_out.getNet())
        if source is None or isinstance(source, odb.dbITerm) and not SCAN_FLOP.search(source.getInst().getMaster().getName()):
            continue
        flops = []
        while isinstance(source, odb.dbITerm):
            inst = source.getInst()
            if not SCAN_FLOP.search(inst.getMaster().getName()) or len(flops) > len(layout.cells):
                faults.append(f"chain {index} passes {inst.getName()} ({inst.getMaster().getName()})")
                break
            flops.append(inst)
            source = through_buffers(inst.findITerm("SCD").getNet())
        else:
            start = source.getName() if source is not None else "nothing"
            if start != f"scan_in[{index}]":
                faults.append(f"chain {index} starts at {start}")
        chains[index] = list(reversed(flops))
    return chains, faults


def check_chains(report, layout):
    chains, faults = trace_chains(layout)
    if not chains and not faults:
        report.warn("chains", "no chain is stitched in this database")
        return False

    scan_flops = [inst for inst in layout.cells if SCAN_FLOP.search(inst.getMaster().getName())]
    plain_flops = [inst for inst in layout.cells if PLAIN_FLOP.search(inst.getMaster().getName())]
    seen = {}
    for index, flops in chains.items():
        for inst in flops:
            if inst.getName() in seen:
                faults.append(f"{inst.getName()} in chains {seen[inst.getName()]} and {index}")
            seen[inst.getName()] = index
    missing = [inst.getName() for inst in scan_flops if inst.getName() not in seen]
    if len(chains) != len(CHAIN_CLOCKS):
        faults.append(f"{len(chains)} chains stitched, not {len(CHAIN_CLOCKS)}")
    if missing:
        faults.append(f"{len(missing)} scan flops in no chain, such as {missing[0]}")
    if plain_flops:
        faults.append(f"{len(plain_flops)} flops without scan, such as {plain_flops[0].getName()}")

    lengths = {}
    for index, flops in sorted(chains.items()):
        clocks = {clock_of(inst) for inst in flops}
        if clocks != {CHAIN_CLOCKS[index]}:
            faults.append(f"chain {index} is clocked by {', '.join(sorted(map(str, clocks)))}, not {CHAIN_CLOCKS[index]} alone")
        if flops and "meta_q" in flops[-1].getName():
            faults.append(f"chain {index} ends on the synchronizer stage {flops[-1].getName()}")
        lengths.setdefault(CHAIN_CLOCKS[index], []).append(len(flops))
    for clock, counts in lengths.items():
        if max(counts) - min(counts) > max(2, 0.01 * max(counts)):
            faults.append(f"{clock} chains of {min(counts)} to {max(counts)} flops")

    shown = ", ".join(f"{clock} {'/'.join(map(str, counts))}" for clock, counts in lengths.items())
    if faults:
        report.failed("chains", f"{len(faults)} faults: {'; '.join(faults[:4])}")
    else:
        report.passed("chains", f"{len(chains)} chains, {len(seen)} flops ({shown})")
    return True


# POWER GRID
def straps(layout, net):
    found = []
    for wire in net.getSWires():
        for sbox in wire.getWires():
            if sbox.isVia() or sbox.getTechLayer().getName() != GRID_LAYER:
                continue
            box = tuple(value / layout.dbu for value in (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
            if box[2] - box[0] > box[3] - box[1]:
                found.append(box)
    return found


def check_grid(report, layout, config):
    power = tomllib.loads(Path(config).read_text()).get("power", {}) if config else {}
    sources = power.get("sources", {})
    faults, fed = [], 0
    for net in layout.block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        name = net.getName()
        found = straps(layout, net)
        pins = {box.getTechLayer().getName() for bterm in net.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if not found:
            faults.append(f"{name} has no {GRID_LAYER} straps")
            continue
        if pins and pins != {GRID_LAYER}:
            faults.append(f"{name} pins on {', '.join(sorted(pins))}")
        points = sources.get(name, [])
        if not points:
            faults.append(f"no power.sources for {name}")
            continue
        ends = [(box, x) for box in found for x in (box[0], box[2])]
        for layer, x, y in points:
            if layer != GRID_LAYER or not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in found):
                faults.append(f"{name} source ({x}, {y}) on {layer} lies on no {GRID_LAYER} strap of {name}")
        for box, x in ends:
            near = [point for point in points if box[0] <= point[1] <= box[2] and box[1] <= point[2] <= box[3]
                    and abs(point[1] - x) <= (box[3] - box[1])]
            if not near:
                faults.append(f"{name} strap at y {(box[1] + box[3]) / 2:.2f} um has no source at x {x:.2f} um")
        fed += len(found)

    if faults:
        report.failed("grid", f"{len(faults)} faults: {'; '.join(faults[:4])}")
    else:
        report.passed("grid", f"{fed} {GRID_LAYER} straps, each fed at both ends by power.sources")


def print_sources(layout):
    print("[power]")
    for net in layout.block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        points = []
        for box in sorted(straps(layout, net), key=lambda box: box[1]):
            inset, y = (box[3] - box[1]) / 2, round((box[1] + box[3]) / 2, 3)
            points += [f'["{GRID_LAYER}", {box[0] + inset:.2f}, {y:.2f}]', f'["{GRID_LAYER}", {box[2] - inset:.2f}, {y:.2f}]']
        rows = ",\n  ".join(", ".join(points[at:at + 2]) for at in range(0, len(points), 2))
        print(f"sources.{net.getName()} = [\n  {rows},\n]")


# ALL CHECKS
def run_checks(layout, settings, config, report):
    check_settings(report, settings, stitched=bool(trace_chains(layout)[0]))
    check_chains(report, layout)
    check_utilization(report, layout)
    check_ring_and_keepouts(report, layout)
    check_pins(report, layout)
    check_orientations(report, layout)
    check_grid(report, layout, config)


# SELF-TEST
def self_test(database, settings_path, config, work, clean):
    """Plant one fault in each copy and show that the check it belongs to fails there."""
    work.mkdir(parents=True, exist_ok=True)
    outcomes = []

    def planted(name, check, damage, settings=None):
        layout = Layout(database)
        where = damage(layout)
        path = work / f"{name}.odb"
        odb.write_db(layout.db, str(path))
        report = Report(quiet=True)
        run_checks(Layout(path), settings or read_settings(settings_path), config, report)
        caught = check in report.failures()
        usable = clean.results.get(check) == "PASS"
        outcomes.append(caught and usable)
        verdict = "caught" if caught and usable else "NOT CAUGHT" if usable else "UNUSABLE"
        print(f"{verdict:10} {name:14} {where}; failing: {', '.join(report.failures()) or 'nothing'}"
              + ("" if usable else f" (the clean database already fails {check})"))
        path.unlink()

    def pin_to_south(layout):
        bterm = layout.block.findBTerm("hs_hsel")
        pin = next(iter(bterm.getBPins()))
        box = next(iter(pin.getBoxes()))
        layer, width, height = box.getTechLayer(), box.getDX(), box.getDY()
        x = box.xMin()
        odb.dbBox_destroy(box)
        bottom = layout.block.getDieArea().yMin()
        odb.dbBox_create(pin, layer, x, bottom, x + min(width, height), bottom + max(width, height))
        return f"hs_hsel moved to the south edge at x {x / layout.dbu:.2f} um"

    def bank_unmirrored(layout):
        inst = max(layout.macros_of(IMEM), key=lambda inst: inst.getBBox().yMin() - inst.getBBox().xMin())
        was, left, bottom = str(inst.getOrient()), inst.getBBox().xMin(), inst.getBBox().yMin()
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R0" if was != "R0" else "MX")
        x, y = inst.getLocation()
        inst.setLocation(x + left - inst.getBBox().xMin(), y + bottom - inst.getBBox().yMin())
        return f"{inst.getName()} turned from {was} to {inst.getOrient()}"

    def row_in_keepout(layout):
        macro = layout.macros_of(REGFILE)[0]
        box = macro.getBBox()
        row = min(layout.block.getRows(), key=lambda row: abs(row.getOrigin()[1] - box.yMin() - int(50 * layout.dbu)))
        site = row.getSite()
        x = box.xMin() - int(5 * layout.dbu) - 20 * site.getWidth()
        odb.dbRow_create(layout.block, "planted_row", site, x, row.getOrigin()[1], row.getOrient(), row.getDirection(),
                         20, site.getWidth())
        return f"a row of 20 sites ending 5 um west of {macro.getName()}"

    def chain_cut(layout):
        flop = through_buffers(layout.block.findBTerm("scan_out[3]").getNet()).getInst()
        flop.findITerm("SCD").disconnect()
        return f"scan input of {flop.getName()}, the last flop of chain 3, left open"

    def unchanged(layout):
        return "MAX_ROUTING_LAYER set to met5 in a copy of the settings"

    planted("pin_edge", "pins", pin_to_south)
    planted("orientation", "orientations", bank_unmirrored)
    planted("keepout", "keepouts", row_in_keepout)
    planted("chain", "chains", chain_cut)
    settings = dict(read_settings(settings_path), MAX_ROUTING_LAYER="met5")
    planted("routing_layer", "layers", unchanged, settings)
    shutil.rmtree(work, ignore_errors=True)
    return all(outcomes)


def main():
    arguments = [word for word in sys.argv[1:] if word != "--"]
    parser = argparse.ArgumentParser(prog="check_floorplan.py")
    parser.add_argument("--db", default=f"{RESULTS}/3_3_place_gp.odb")
    parser.add_argument("--settings", default="flow/config.mk")
    parser.add_argument("--config", default="signoff/railhead.toml")
    parser.add_argument("--self-test", action="store_true", help="also plant faults in copies and show each caught")
    parser.add_argument("--work", default="build/check_floorplan", help="folder for the self-test's copies")
    parser.add_argument("--sources", action="store_true", help="print power.sources at both ends of every strap")
    options = parser.parse_args(arguments)

    layout = Layout(options.db)
    if options.sources:
        print_sources(layout)
        return 0

    print(f"{options.db}: {len(layout.cells)} cells, {len(layout.macros)} macros, "
          f"core {layout.core[2] - layout.core[0]:.1f} x {layout.core[3] - layout.core[1]:.1f} um")
    report = Report()
    run_checks(layout, read_settings(options.settings), options.config, report)
    failures = report.failures()
    print(f"{len(report.results) - len(failures)} checks passed, {len(failures)} failed")

    caught = True
    if options.self_test:
        print("self-test:")
        caught = self_test(options.db, options.settings, options.config, Path(options.work), report)
        print("self-test " + ("passed: every planted fault was caught" if caught else "FAILED"))
    return 1 if failures or not caught else 0


sys.exit(main())
