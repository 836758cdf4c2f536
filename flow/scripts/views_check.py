import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db

ROOT = Path(__file__).resolve().parents[2]
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
TECH_LEF = FLOW_HOME / "platforms/sky130hd/lef/sky130_fd_sc_hd.tlef"

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODEL_CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]
MODES = ["func", "shift"]
SRAMS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_1kbyte_1rw1r_8x1024_8"]

# Pin edges named by the specification
EDGES = {
    "west": ["clk_*", "rst_*", "scan_*"],
    "north": ["hs_*"],
    "south": ["pm_*", "event_in*", "deadline_miss*"],
}
SUPPLY_LAYER = "met5"

# sky130 GDS layer of each metal's pin labels, datatype 5
LABEL_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

# One clocked output whose arc the models must reproduce, at the SDC's port load
ARC_CLOCK = "clk_fabric"
ARC_PORT = "hs_hrdata[0]"
ARC_LOAD_PF = 0.010
# The model leaves out derates, so the database is timed without them too. Its
# delay is a table over load, read here between two entries. 10 ps stays far
# below the 4 ns by which a fast model written beside the slow corner is off.
ARC_TOLERANCE_NS = 0.010
SLACK_TOLERANCE_NS = 0.001


def corner_libs(corner):
    cells = PDK_ROOT / f"sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib"
    srams = [PDK_ROOT / f"sky130A/libs.ref/sky130_sram_macros/lib/{sram}_TT_1p8V_25C.lib" for sram in SRAMS]
    return [cells] + srams


def read_libs(corner):
    return "".join(f"read_liberty {path}\n" for path in corner_libs(corner))


def matches(patterns, name):
    return any(re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), name) for pattern in patterns)


class Session:
    """One run of openroad or sta on a script; its FACT lines are the result."""

    def __init__(self, tool, name, script, logs):
        self.tool = tool
        self.name = name
        self.script = script
        self.logs = logs
        self.facts = []
        self.lines = []
        self.error = None

    def run(self):
        script = self.logs / f"check_{self.name}.tcl"
        script.write_text(self.script)
        log = self.logs / f"check_{self.name}.log"
        command = [self.tool, "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)]
        try:
            done = subprocess.run(command, capture_output=True, text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            self.error = f"{self.tool} did not run: {error}"
            return self
        log.write_text(done.stdout + done.stderr)
        self.lines = (done.stdout + done.stderr).splitlines()
        self.facts = [line.split()[1:] for line in self.lines if line.startswith("FACT ")]
        if done.returncode != 0:
            self.error = f"{self.tool} exit {done.returncode}, see {log}"
        return self

    def fact(self, key):
        for words in self.facts:
            if words[0] == key:
                return words[1:]
        raise KeyError(f"{self.name}: no {key} in {self.logs / f'check_{self.name}.log'}")

    def slack(self, side):
        for line in self.lines:
            found = re.fullmatch(r"worst slack (max|min) (\S+)", line.strip())
            if found and found.group(1) == side:
                return float(found.group(2))
        raise KeyError(f"{self.name}: no worst {side} slack in its log")

    def unannotated(self):
        for line in self.lines:
            found = re.fullmatch(r"Found (\d+) unannotated drivers\.", line.strip())
            if found:
                return int(found.group(1))
        raise KeyError(f"{self.name}: no annotation report in its log")

    def arcs(self):
        found = {}
        edge = None
        for line in self.lines:
            marker = re.fullmatch(r"MARK arc (\w+)", line)
            if marker:
                edge = marker.group(1)
                continue
            arrival = re.fullmatch(r"\s*(\S+)\s+data arrival time", line)
            if arrival and edge and edge not in found:
                found[edge] = float(arrival.group(1))
        if set(found) != {"rise", "fall"}:
            raise KeyError(f"{self.name}: no rising and falling path to {ARC_PORT} in its log")
        return found

    def all(self, key):
        return [words[1:] for words in self.facts if words[0] == key]

    def between(self, start, end):
        inside = False
        found = []
        for line in self.lines:
            if line == start:
                inside = True
            elif line == end:
                inside = False
            elif inside:
                found.append(line)
        return found


class Report:
    def __init__(self):
        self.rows = []

    def add(self, verdict, view, text):
        self.rows.append((verdict, view, text))
        print(f"{verdict:5} {view:32} {text}", flush=True)

    def check(self, good, view, text):
        self.add("PASS" if good else "FAIL", view, text)

    def failed(self):
        return [row for row in self.rows if row[0] == "FAIL"]


# DATABASE SESSIONS

def database_script(odb):
    return f"""read_db {odb}
set block [ord::get_db_block]
set dbu [expr {{double([$block getDbUnitsPerMicron])}}]
set die [$block getDieArea]
puts "FACT top [$block getName]"
puts "FACT die [expr {{[$die xMin] / $dbu}}] [expr {{[$die yMin] / $dbu}}] [expr {{[$die xMax] / $dbu}}] [expr {{[$die yMax] / $dbu}}]"
foreach bterm [$block getBTerms] {{
  puts "FACT port [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
  foreach bpin [$bterm getBPins] {{
    foreach box [$bpin getBoxes] {{
      puts "FACT box [$bterm getName] [[$box getTechLayer] getName] [expr {{[$box xMin] / $dbu}}] [expr {{[$box yMin] / $dbu}}] [expr {{[$box xMax] / $dbu}}] [expr {{[$box yMax] / $dbu}}]"
    }}
  }}
}}
set total 0
set logic 0
set blocks 0
foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  incr total
  if {{[$master getType] eq "BLOCK"}} {{
    incr blocks
  }}
  foreach mterm [$master getMTerms] {{
    if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{
      incr logic
      break
    }}
  }}
}}
puts "FACT instances $total $logic $blocks"
"""


SLACK_LINES = """report_parasitic_annotation
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
"""


def database_timing_script(odb, spef, mode, corner):
    return f"""{read_libs(corner)}read_db {odb}
read_spef {spef}
set ::clock_tree_built 1
source {ROOT / "constraints" / f"{mode}.sdc"}
{SLACK_LINES}"""


def arc_lines():
    return f"""foreach edge {{rise fall}} {{
  puts "MARK arc $edge"
  report_checks -${{edge}}_to [get_ports {{{ARC_PORT}}}] -path_delay max -digits 4
}}
puts "MARK arc end"
"""


def database_arc_script(odb, spef, corner):
    # The model's conditions: no driving cell on the clock ports, no derates
    return f"""{read_libs(corner)}read_db {odb}
read_spef {spef}
rename set_driving_cell real_set_driving_cell
proc set_driving_cell {{args}} {{
  set clock_ports [lmap clock [all_clocks] {{get_full_name [get_property $clock sources]}}]
  set ports [lmap port [get_ports [lindex $args end]] {{
    if {{[get_full_name $port] in $clock_ports}} continue
    set port
  }}]
  real_set_driving_cell {{*}}[lrange $args 0 end-1] $ports
}}
set ::clock_tree_built 1
source {ROOT / "constraints" / "func.sdc"}
unset_timing_derate
set_load {ARC_LOAD_PF} [get_ports {{{ARC_PORT}}}]
{arc_lines()}"""


# VIEW SESSIONS

def netlist_script(views, name, mode, corner):
    return f"""{read_libs(corner)}read_verilog {views / f"{name}.v"}
link_design railhead
puts "FACT ports [llength [get_ports *]]"
puts "FACT cells [llength [get_cells *]]"
read_spef {views / f"{name}_{corner}.spef"}
puts "MARK sdc"
read_sdc {views / f"{name}_{mode}_{corner}.sdc"}
puts "MARK end"
puts "FACT clocks [llength [all_clocks]]"
{SLACK_LINES}"""


def power_netlist_script(views, name):
    return f"""{read_libs("tt_025C_1v80")}read_verilog {views / f"{name}.pg.v"}
link_design railhead
puts "FACT ports [llength [get_ports *]]"
puts "FACT cells [llength [get_cells *]]"
"""


def model_script(views, name, corner, wrapper):
    return f"""read_liberty {views / f"{name}_{corner}.lib"}
set library [lindex [get_libs *] 0]
puts "FACT library [get_name $library]"
read_verilog {wrapper}
link_design views_top
foreach pin [get_pins u_block/*] {{
  puts "FACT pin [string range [get_full_name $pin] 8 end] [get_property $pin direction]"
}}
create_clock -name {ARC_CLOCK} -period 20 [get_ports {ARC_CLOCK}]
set_propagated_clock [all_clocks]
set_load {ARC_LOAD_PF} [get_ports {{{ARC_PORT}}}]
set_output_delay 0 -clock {ARC_CLOCK} [get_ports {{{ARC_PORT}}}]
{arc_lines()}"""


def lef_script(views, name, top):
    return f"""read_lef {TECH_LEF}
read_lef {views / f"{name}.lef"}
set master [[ord::get_db] findMaster {top}]
if {{$master eq "NULL"}} {{
  error "no macro {top} in the LEF"
}}
set dbu [expr {{double([[ord::get_db_tech] getDbUnitsPerMicron])}}]
puts "FACT size [expr {{[$master getWidth] / $dbu}}] [expr {{[$master getHeight] / $dbu}}]"
foreach mterm [$master getMTerms] {{
  puts "FACT port [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
  foreach mpin [$mterm getMPins] {{
    foreach box [$mpin getGeometry] {{
      puts "FACT box [$mterm getName] [[$box getTechLayer] getName] [expr {{[$box xMin] / $dbu}}] [expr {{[$box yMin] / $dbu}}] [expr {{[$box xMax] / $dbu}}] [expr {{[$box yMax] / $dbu}}]"
    }}
  }}
}}
"""


def wrapper(netlist, path):
    """A top that instantiates the model once, with the ports of the netlist."""
    text = netlist.read_text()
    start = text.index("module railhead")
    end = re.compile(r"^\s*(wire|sky130)", re.M).search(text, start).start()
    declarations = re.findall(r"^\s*(input|output|inout)\s+(?:(\[\d+:\d+\])\s+)?(\S+?)\s*;", text[start:end], re.M)
    if not declarations:
        raise ValueError(f"no port declarations in {netlist}")
    names = [declaration[2] for declaration in declarations]
    lines = [f"module views_top ({', '.join(names)});"]
    lines += [f"  {direction} {width} {port};" for direction, width, port in declarations]
    lines.append(f"  railhead u_block ({', '.join(f'.{port}({port})' for port in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return len(names)


# COMPARISONS

def boxes_of(session):
    found = {}
    for name, layer, *corners in session.all("box"):
        found.setdefault(name, set()).add((layer, *(round(float(value), 3) for value in corners)))
    return found


def ports_of(session):
    return {name: (direction, kind) for name, direction, kind in session.all("port")}


def check_lef(report, database, lef, die):
    view = "LEF"
    width, height = (float(value) for value in lef.fact("size"))
    report.check(abs(width - (die[2] - die[0])) < 0.001 and abs(height - (die[3] - die[1])) < 0.001, view,
                 f"size {width:.2f} x {height:.2f} um, database die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")

    ports, pins = ports_of(database), ports_of(lef)
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    report.check(not missing and not extra, view,
                 f"{len(pins)} pins, database {len(ports)}"
                 + (f"; missing {', '.join(missing[:5])}" if missing else "")
                 + (f"; extra {', '.join(extra[:5])}" if extra else ""))
    turned = [name for name in set(ports) & set(pins) if ports[name] != pins[name]]
    report.check(not turned, view, f"pin directions and uses as in the database"
                 + (f"; differ on {', '.join(sorted(turned)[:5])}" if turned else ""))

    database_boxes, lef_boxes = boxes_of(database), boxes_of(lef)
    moved = sorted(name for name in set(ports) & set(pins) if database_boxes.get(name) != lef_boxes.get(name))
    report.check(not moved, view, "pin shapes as in the database"
                 + (f"; differ on {', '.join(moved[:5])}" if moved else ""))

    touching = {
        "west": lambda box: box[1] <= die[0],
        "east": lambda box: box[3] >= die[2],
        "south": lambda box: box[2] <= die[1],
        "north": lambda box: box[4] >= die[3],
    }
    wrong = []
    counts = dict.fromkeys(EDGES, 0)
    for name in sorted(name for name in pins if pins[name][1] == "SIGNAL"):
        wanted = [edge for edge, patterns in EDGES.items() if matches(patterns, name)]
        if len(wanted) != 1:
            wrong.append(f"{name} has no edge in the specification")
        elif not lef_boxes.get(name) or not all(touching[wanted[0]](box) for box in lef_boxes[name]):
            wrong.append(f"{name} off the {wanted[0]} edge")
        else:
            counts[wanted[0]] += 1
    report.check(not wrong, view, "signal pins on their edges: "
                 + ", ".join(f"{edge} {count}" for edge, count in counts.items())
                 + (f"; {'; '.join(wrong[:5])}" if wrong else ""))

    supplies = [name for name in pins if pins[name][1] in ("POWER", "GROUND")]
    faults = []
    straps = {}
    for name in supplies:
        layers = {box[0] for box in lef_boxes.get(name, set())}
        if layers != {SUPPLY_LAYER}:
            faults.append(f"{name} on {', '.join(sorted(layers)) or 'no layer'}")
        straps[name] = sum(1 for box in lef_boxes.get(name, set()) if box[1] <= die[0] and box[3] >= die[2])
    report.check(len(supplies) == 2 and not faults and all(straps.values()), view,
                 f"supply pins {', '.join(f'{name} {count} straps' for name, count in sorted(straps.items()))} on {SUPPLY_LAYER}"
                 + (f"; {'; '.join(faults)}" if faults else ""))


def check_gds(report, path, database, die, top, blocks):
    view = "GDS (KLayout)"
    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    report.check(tops == [top], view, f"top cell {', '.join(tops)}, database {top}")
    if top not in tops:
        return
    cell = layout.cell(top)
    box = cell.dbbox()
    report.check(all(abs(a - b) < 0.001 for a, b in zip((box.left, box.bottom, box.right, box.top), die)), view,
                 f"extent {box.left:.2f} {box.bottom:.2f} {box.right:.2f} {box.top:.2f} um, database die "
                 + " ".join(f"{value:.2f}" for value in die))
    macros = sum(1 for instance in cell.each_inst() if instance.cell.name in SRAMS)
    report.check(macros == blocks, view, f"{macros} SRAM instances, database {blocks}")

    layers = {(number, 5): name for name, number in LABEL_LAYERS.items()}
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in layers:
            continue
        for shape in cell.shapes(index).each(klayout.db.Shapes.STexts):
            text = shape.dtext
            labels.setdefault(text.string, []).append((layers[(info.layer, info.datatype)], text.x, text.y))
    ports = ports_of(database)
    boxes = boxes_of(database)
    missing = sorted(set(ports) - set(labels))
    extra = sorted(set(labels) - set(ports))
    report.check(not missing and not extra, view, f"{len(labels)} pin labels, database {len(ports)} pins"
                 + (f"; missing {', '.join(missing[:5])}" if missing else "")
                 + (f"; extra {', '.join(extra[:5])}" if extra else ""))
    astray = []
    for name, places in labels.items():
        for layer, x, y in places:
            inside = any(box[0] == layer and box[1] <= x <= box[3] and box[2] <= y <= box[4] for box in boxes.get(name, ()))
            if not inside:
                astray.append(f"{name} at {x:.2f} {y:.2f} on {layer}")
    report.check(not astray, view, "every label on its pin's shape in the database"
                 + (f"; {'; '.join(astray[:5])}" if astray else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    args.logs.mkdir(parents=True, exist_ok=True)
    report = Report()
    views, name = args.views, args.name

    # PRESENCE
    expected = [f"{name}.gds", f"{name}.lef", f"{name}.v", f"{name}.pg.v"]
    expected += [f"{name}_{corner}.spef" for corner in CORNERS]
    expected += [f"{name}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    expected += [f"{name}_{corner}.lib" for corner in MODEL_CORNERS]
    present = {file for file in expected if (views / file).is_file() and (views / file).stat().st_size > 0}
    for file in expected:
        if file in present:
            report.add("PASS", file, f"{(views / file).stat().st_size:,} bytes")
        else:
            report.add("FAIL", file, "missing or empty")
    if not args.odb.is_file():
        report.add("FAIL", "database", f"{args.odb} is missing, so no view can be compared")
        return finish(report, args.logs)

    # SESSIONS
    sessions = {"database": Session("openroad", "database", database_script(args.odb), args.logs)}
    for mode in MODES:
        for corner in CORNERS:
            spef = views / f"{name}_{corner}.spef"
            if f"{name}_{corner}.spef" in present:
                sessions[f"database_{mode}_{corner}"] = Session(
                    "openroad", f"database_{mode}_{corner}", database_timing_script(args.odb, spef, mode, corner), args.logs)
            if {f"{name}.v", f"{name}_{corner}.spef", f"{name}_{mode}_{corner}.sdc"} <= present:
                sessions[f"netlist_{mode}_{corner}"] = Session(
                    "sta", f"netlist_{mode}_{corner}", netlist_script(views, name, mode, corner), args.logs)
    if f"{name}.pg.v" in present:
        sessions["power_netlist"] = Session("sta", "power_netlist", power_netlist_script(views, name), args.logs)
    top_wrapper = args.logs / "check_wrapper.v"
    wrapper_ports = None
    if f"{name}.v" in present:
        try:
            wrapper_ports = wrapper(views / f"{name}.v", top_wrapper)
        except ValueError as error:
            report.add("FAIL", f"{name}.v", str(error))
    for corner in CORNERS:
        spef = views / f"{name}_{corner}.spef"
        if f"{name}_{corner}.spef" in present:
            sessions[f"database_arc_{corner}"] = Session(
                "openroad", f"database_arc_{corner}", database_arc_script(args.odb, spef, corner), args.logs)
        if corner in MODEL_CORNERS and f"{name}_{corner}.lib" in present and wrapper_ports:
            sessions[f"model_{corner}"] = Session("sta", f"model_{corner}", model_script(views, name, corner, top_wrapper), args.logs)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        list(pool.map(Session.run, sessions.values()))
    broken = [session for session in sessions.values() if session.error]
    for session in broken:
        report.add("FAIL", session.name, session.error)
    if sessions["database"].error:
        return finish(report, args.logs)

    database = sessions["database"]
    top = database.fact("top")[0]
    die = [float(value) for value in database.fact("die")]
    total, logic, blocks = (int(value) for value in database.fact("instances"))
    ports = ports_of(database)
    signals = sorted(port for port, (direction, kind) in ports.items() if kind == "SIGNAL")
    report.add("INFO", "database", f"{args.odb}: top {top}, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
               f"{len(ports)} pins ({len(signals)} signal), {total} instances ({logic} with signal pins, {blocks} SRAMs)")

    # LEF (OpenROAD)
    if f"{name}.lef" in present:
        lef = Session("openroad", "lef", lef_script(views, name, top), args.logs).run()
        if lef.error:
            report.add("FAIL", "LEF (OpenROAD)", lef.error)
        else:
            check_lef(report, database, lef, die)

    # GDS (KLayout)
    if f"{name}.gds" in present:
        try:
            check_gds(report, views / f"{name}.gds", database, die, top, blocks)
        except (RuntimeError, OSError) as error:
            report.add("FAIL", "GDS (KLayout)", f"not read: {error}")

    # NETLISTS, PARASITICS AND CONSTRAINTS (OpenSTA)
    for mode in MODES:
        for corner in CORNERS:
            view = f"netlist+SPEF+SDC {mode} {corner}"
            flat = sessions.get(f"netlist_{mode}_{corner}")
            reference = sessions.get(f"database_{mode}_{corner}")
            if flat is None or reference is None:
                report.add("FAIL", view, "not read: a view is missing")
                continue
            if flat.error or reference.error:
                continue
            try:
                report.check(int(flat.fact("ports")[0]) == len(signals), view,
                             f"{flat.fact('ports')[0]} ports, database {len(signals)} signal pins")
                report.check(int(flat.fact("cells")[0]) == logic, view,
                             f"{flat.fact('cells')[0]} cells, database {logic} with signal pins")
                report.check(flat.unannotated() == reference.unannotated(), view,
                             f"{flat.unannotated()} drivers without parasitics, database {reference.unannotated()}")
                complaints = [line for line in flat.between("MARK sdc", "MARK end") if re.search(r"WARNING|ERROR|Error", line)]
                report.check(not complaints and flat.fact("clocks")[0] == "2", view,
                             f"SDC read with {len(complaints)} warnings, {flat.fact('clocks')[0]} clocks"
                             + (f": {complaints[0]}" if complaints else ""))
                for side, check in (("max", "setup"), ("min", "hold")):
                    mine, theirs = flat.slack(side), reference.slack(side)
                    report.check(abs(mine - theirs) <= SLACK_TOLERANCE_NS, view,
                                 f"worst {check} slack {mine:+.4f} ns, database with the committed SDC {theirs:+.4f} ns")
            except (KeyError, ValueError) as error:
                report.add("FAIL", view, f"unreadable result: {error}")

    power = sessions.get("power_netlist")
    if power and not power.error:
        try:
            report.check(int(power.fact("ports")[0]) == len(ports), "netlist with supplies",
                         f"{power.fact('ports')[0]} ports, database {len(ports)} pins")
            report.check(int(power.fact("cells")[0]) == total, "netlist with supplies",
                         f"{power.fact('cells')[0]} cells, database {total} instances")
        except (KeyError, ValueError) as error:
            report.add("FAIL", "netlist with supplies", f"unreadable result: {error}")

    # TIMING MODELS (OpenSTA)
    for corner in MODEL_CORNERS:
        view = f"Liberty {corner}"
        model = sessions.get(f"model_{corner}")
        reference = sessions.get(f"database_arc_{corner}")
        if model is None or reference is None:
            report.add("FAIL", view, "not read: a view is missing")
            continue
        if model.error or reference.error:
            continue
        try:
            library = model.fact("library")[0]
            report.check(library == f"{name}_{corner}", view, f"library {library}")
            pins = {pin: direction for pin, direction in model.all("pin")}
            missing = sorted(set(ports) - set(pins))
            extra = sorted(set(pins) - set(ports))
            report.check(not missing and not extra, view, f"{len(pins)} pins, database {len(ports)}"
                         + (f"; missing {', '.join(missing[:5])}" if missing else "")
                         + (f"; extra {', '.join(extra[:5])}" if extra else ""))
            turned = [pin for pin in signals if pin in pins and pins[pin] != ports[pin][0].lower()]
            report.check(not turned, view, "signal pin directions as in the database"
                         + (f"; differ on {', '.join(turned[:5])}" if turned else ""))
            for edge in ("rise", "fall"):
                mine, theirs = model.arcs()[edge], reference.arcs()[edge]
                report.check(abs(mine - theirs) <= ARC_TOLERANCE_NS, view,
                             f"{ARC_CLOCK} to {ARC_PORT} {edge} at {ARC_LOAD_PF} pF: model {mine:.4f} ns, database {theirs:.4f} ns")
        except (KeyError, ValueError) as error:
            report.add("FAIL", view, f"unreadable result: {error}")

    # The typical corner has no model, and its arc is only recorded
    for corner in sorted(set(CORNERS) - set(MODEL_CORNERS)):
        reference = sessions.get(f"database_arc_{corner}")
        if reference and not reference.error:
            try:
                arcs = reference.arcs()
                report.add("INFO", f"database {corner}", f"{ARC_CLOCK} to {ARC_PORT} at {ARC_LOAD_PF} pF: "
                           f"rise {arcs['rise']:.4f} ns, fall {arcs['fall']:.4f} ns")
            except KeyError as error:
                report.add("FAIL", f"database {corner}", f"unreadable result: {error}")

    return finish(report, args.logs)


def finish(report, logs):
    failed = report.failed()
    summary = logs / "check.txt"
    summary.write_text("".join(f"{verdict:5} {view:32} {text}\n" for verdict, view, text in report.rows))
    print(f"{len(failed)} of {sum(1 for row in report.rows if row[0] != 'INFO')} checks failed; table in {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
