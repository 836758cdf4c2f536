import argparse
import csv
import fnmatch
import hashlib
import json
import math
import re
import subprocess
import sys
import textwrap
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TEMPLATE = ROOT / "doc/integration.rst.in"
RESULTS = "results/sky130hd/railhead/base"
REVISIONS = {"railhead": "base revision", "railhead_eco": "ECO revision"}
# Where make integration-notes writes each revision's notes (flow/notes.mk)
NOTES_FILES = {"railhead": "doc/integration.rst", "railhead_eco": "doc/integration_eco.rst"}
CLOCKS = ["clk_core", "clk_fabric"]
SUPPLIES = ["VDD", "VSS"]
MODES = ["func", "shift"]
CORNER_WORDS = ("ss", "tt", "ff")
KIT_CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]   # the sign-off's own for sky130hd
SESSIONS = 2
OPENROAD = ["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit"]

EDGES = ["West", "North", "South", "East"]
PIN_GROUPS = [
    ["clk_core", "clk_fabric", "rst_core_n", "rst_fabric_n", "scan_en", "scan_mode", "scan_in", "scan_out"],
    ["hs_*"],
    ["event_in", "deadline_miss"],
    ["pm_*"],
]

# Port groups as constraints/func.sdc and shift.sdc budget them. The slack of a
# scan group is taken in the shift mode, every other one in the function mode.
HOST_INPUTS = ["hs_hsel", "hs_haddr", "hs_htrans", "hs_hwrite", "hs_hsize", "hs_hburst", "hs_hprot", "hs_hwdata", "hs_hready"]
HOST_OUTPUTS = ["hs_hreadyout", "hs_hresp", "hs_hrdata"]
PERIPHERAL_INPUTS = ["pm_hrdata", "pm_hready", "pm_hresp"]
PERIPHERAL_OUTPUTS = ["pm_haddr", "pm_htrans", "pm_hwrite", "pm_hsize", "pm_hburst", "pm_hprot", "pm_hmastlock", "pm_hwdata"]
CORE_SCAN = [f"scan_in[{index}]" for index in range(7)] + [f"scan_out[{index}]" for index in range(7)]
FABRIC_SCAN = ["scan_in[7]", "scan_out[7]"]
BUDGET_GROUPS = [
    {"key": "host_inputs", "ports": HOST_INPUTS, "mode": "func", "words": "host inputs"},
    {"key": "host_outputs", "ports": HOST_OUTPUTS, "mode": "func", "words": "host outputs"},
    {"key": "peripheral_inputs", "ports": PERIPHERAL_INPUTS, "mode": "func", "words": "peripheral inputs"},
    {"key": "peripheral_outputs", "ports": PERIPHERAL_OUTPUTS, "mode": "func", "words": "peripheral outputs"},
    {"key": "events", "ports": ["event_in"], "mode": "func", "words": "event inputs"},
    {"key": "deadline_misses", "ports": ["deadline_miss"], "mode": "func", "words": "deadline-miss outputs"},
    {"key": "fabric_reset", "ports": ["rst_fabric_n"], "mode": "func", "words": "fabric reset"},
    {"key": "core_scan", "ports": CORE_SCAN, "mode": "shift", "words": "scan ports of chains 0 to 6",
     "label": "``scan_in[6:0]``, ``scan_out[6:0]``"},
    {"key": "fabric_scan", "ports": FABRIC_SCAN, "mode": "shift", "words": "scan ports of chain 7",
     "label": "``scan_in[7]``, ``scan_out[7]``"},
    {"key": "core_reset", "ports": ["rst_core_n"], "mode": "func", "words": "core reset"},
]
TEST_CONTROLS = ["scan_en", "scan_mode"]

MACRO_WORDS = [
    (r"u_imem\.u_bank(\d)$", "instruction bank {}"),
    (r"u_dmem\.u_lane(\d)$", "data-memory lane {}"),
    (r"u_regfile\.u_copy_([ab])$", "the register file's copy {}"),
]
SRAM_READ = re.compile(r"dout[01]\[\d+\]")
# A path from the root of this machine's file system, which the notes never print
ABSOLUTE_PATH = re.compile(r"(?<![\w.:/])/(?:[\w.+-]+/)+[\w.+-]*")
NUMBER_WORDS = {1: "one", 2: "two", 3: "three", 4: "four", 5: "five"}
FAILED_WORDS = {"open": "open", "fail": "fails"}


class Missing(Exception):
    """A figure that the sources do not give."""


# FORMATTING
def number(value, digits=2):
    return f"{value:,.{digits}f}"


def um(value):
    """Microns to the database's 1 nm, with at least two decimals."""
    text = f"{value:,.3f}"
    return text[:-1] if text.endswith("0") else text


def slack(value, digits=2):
    return f"{value:+.{digits}f}"


def slack3(value):
    return slack(value, 3 if abs(value) < 1 else 2)


def short(value):
    return f"{value:g}"


def ns(value):
    """A time as the constraints write it, with one decimal at least (20.0, 6.25, 0.05)."""
    return f"{value:.1f}" if abs(value - round(value, 1)) < 1e-9 else short(value)


def sentence_list(words):
    words = list(words)
    if len(words) < 2:
        return "".join(words)
    return ", ".join(words[:-1]) + " and " + words[-1]


def literal(name):
    return f"``{name}``"


def escaped(text):
    """Report text inside a table cell, with rst's inline markup taken literally."""
    text = re.sub(r"([\\*`|])", r"\\\1", text)
    return re.sub(r"(\w)_(?=\W|$)", r"\1\\_", text)


def corner_word(corner):
    return corner.split("_")[0]


def mhz(period):
    return short(round(1000 / period, 3))


def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            cell = str(cell)
            if "\n" not in cell and len(cell) > 70:
                cell = wrapped(cell, 73)
            cell_lines = cell.split("\n")
            lines.append(("   * - " if index == 0 else "     - ") + cell_lines[0])
            lines += ["       " + line for line in cell_lines[1:]]
    return "\n".join(lines)


def wrapped(text, width=80, first="", rest=""):
    """Paragraphs filled to the width. No line may start with a sign, which rst could take for markup."""
    def fill(part):
        glued = re.sub(r" ([=+-]) ", "\x00\\1\x00", part)
        lines = textwrap.fill(glued, width, initial_indent=first, subsequent_indent=rest,
                              break_long_words=False, break_on_hyphens=False)
        return lines.replace("\x00", " ")
    return "\n\n".join(fill(part) for part in text.split("\n\n"))


def bus_names(names):
    """``scan_in[7:0]`` for a bus, ``clk_core`` for a scalar, in the order first met."""
    bits = {}
    for name in names:
        found = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (found[1], int(found[2])) if found else (name, None)
        bits.setdefault(base, []).append(index)
    labels = []
    for base, indices in bits.items():
        if indices == [None]:
            labels.append(literal(base))
        else:
            labels.append(literal(f"{base}[{max(indices)}:{min(indices)}]"))
    return labels


def register_of(pin):
    """A register's name from its pin, without the pin and the synthesis suffix."""
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    return re.sub(r"\$_\w+$", "", name)


def base_of(port):
    return port.split("[")[0]


def matches(patterns, port):
    return any(fnmatch.fnmatchcase(base_of(port), pattern) or port == pattern for pattern in patterns)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def shown(path):
    path = Path(path).absolute()
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


# CONSTRAINTS
class Constraints:
    """The committed SDC of one mode, read by a Tcl interpreter in which every SDC command only records itself."""

    RECORDED = ["create_clock", "set_clock_uncertainty", "set_timing_derate", "set_case_analysis", "set_driving_cell",
                "set_load", "set_max_transition", "set_input_delay", "set_output_delay", "set_max_delay",
                "set_false_path", "set_multicycle_path", "set_clock_groups"]

    def __init__(self, path):
        import tkinter

        self.path = path
        self.calls = []
        tcl = tkinter.Tcl()
        self.tcl = tcl
        for command in self.RECORDED:
            tcl.createcommand(command, self._recorder(command))
        for kind in ("ports", "clocks", "pins", "lib_cells", "nets", "cells"):
            tcl.createcommand(f"get_{kind}", self._getter(kind))
        tcl.createcommand("all_inputs", lambda *words: "all_inputs:")
        tcl.createcommand("all_outputs", lambda *words: "all_outputs:")
        tcl.createcommand("current_design", lambda *words: "design:")
        tcl.createcommand("source", lambda *words: "")
        tcl.createcommand("at_mean_arrival", lambda clock: f"-clock {clock}")
        # The flow's own switch, which the sign-off never sets
        tcl.eval("unset -nocomplain ::env(RAILHEAD_SCAN_FREE)")
        tcl.eval(Path(path).read_text())

    def _recorder(self, command):
        def record(*words):
            self.calls.append((command, [str(word) for word in words]))
            return ""
        return record

    def _getter(self, kind):
        def get(*words):
            names = [word for word in words if not str(word).startswith("-")]
            found = [f"{kind}:{name}" for word in names for name in self.tcl.splitlist(word)]
            return " ".join("{" + name + "}" for name in found)
        return get

    def parsed(self, words):
        """(options, objects, values): the -flags with their values, the objects named as KIND:NAME, and the rest."""
        options, objects, values = {}, [], []
        words = list(words)
        index = 0
        while index < len(words):
            word = words[index]
            if re.fullmatch(r"-[a-z_]+", word):
                takes = word in ("-name", "-period", "-clock", "-lib_cell", "-from", "-to", "-through", "-waveform",
                                 "-reference_pin")
                options[word[1:]] = words[index + 1] if takes else ""
                index += 2 if takes else 1
                continue
            for part in self.tcl.splitlist(word):
                (objects if ":" in part else values).append(part)
            index += 1
        return options, objects, values

    def calls_of(self, command):
        for name, words in self.calls:
            if name == command:
                yield self.parsed(words)

    def periods(self):
        return {options["name"]: float(options["period"]) for options, _, _ in self.calls_of("create_clock")}

    def uncertainty(self, clock, side):
        found = None
        for options, objects, values in self.calls_of("set_clock_uncertainty"):
            if side in options and f"clocks:{clock}" in objects:
                found = float(values[0])
        if found is None:
            raise Missing(f"{shown(self.path)} sets no {side} uncertainty on {clock}")
        return found

    def port_delay(self, command, port):
        """{max: (ns, clock), min: (ns, clock)} of the last matching commands."""
        found = {}
        for options, objects, values in self.calls_of(command):
            names = [name.partition(":")[2] for name in objects if name.startswith("ports:")]
            if any(self.port_matches(pattern, port) for pattern in names):
                for side in ("max", "min"):
                    if side in options or not ({"max", "min"} & options.keys()):
                        found[side] = (float(values[0]), options.get("clock"))
        return found

    @staticmethod
    def port_matches(pattern, port):
        expression = "".join(".*" if char == "*" else re.escape(char) for char in pattern)
        return re.fullmatch(expression, port) is not None

    def max_delay_from(self, port):
        for options, objects, values in self.calls_of("set_max_delay"):
            if options.get("from") and f"ports:{port}" in self.tcl.splitlist(options["from"]):
                return float(values[0])
        raise Missing(f"{shown(self.path)} sets no set_max_delay from {port}")

    def hold_false_from(self, port):
        return any("hold" in options and f"ports:{port}" in self.tcl.splitlist(options.get("from", ""))
                   for options, _, _ in self.calls_of("set_false_path"))

    def case_value(self, port):
        for options, objects, values in self.calls_of("set_case_analysis"):
            if f"ports:{port}" in objects:
                return values[0]
        return None

    def driver(self):
        cells = [options["lib_cell"] for options, objects, _ in self.calls_of("set_driving_cell") if "all_inputs:" in objects]
        if not cells:
            raise Missing(f"{shown(self.path)} sets no driving cell on all inputs")
        return cells[-1]

    def load_pf(self):
        loads = {objects[0]: float(values[0]) for _, objects, values in self.calls_of("set_load") if objects}
        if set(loads) != {"all_inputs:", "all_outputs:"} or len(set(loads.values())) != 1:
            raise Missing(f"{shown(self.path)} does not set one load on all inputs and outputs")
        return loads["all_outputs:"]

    def macro_derate(self):
        late = [float(values[0]) for options, objects, values in self.calls_of("set_timing_derate")
                if "late" in options and any(name.startswith("lib_cells:") and "sram" in name for name in objects)]
        if not late:
            raise Missing(f"{shown(self.path)} sets no late derate on the SRAMs")
        return late[-1] - 1


# SIGN-OFF REPORTS
class Signoff:
    def __init__(self, folder, database, constraints):
        self.folder = Path(folder)
        path = self.folder / "report.json"
        if not path.is_file():
            raise Missing(f"{shown(path)} is missing, so no figure of the sign-off can be read")
        self.report = json.loads(path.read_text())
        self.checks = self.report.get("checks", {})
        self.figures = self.report.get("figures", {})
        self.judged(database, constraints)

    def judged(self, database, constraints):
        """The report must be of this database and these constraints, or its figures are another build's."""
        inputs = self.report.get("inputs", {})
        databases = {path: digest for path, digest in inputs.items() if path.endswith(".odb")}
        if not databases:
            raise Missing(f"{shown(self.folder / 'report.json')} names no database among its inputs, which the "
                          "sign-off hashes only inside its project's folder")
        if sha256(database) not in databases.values():
            raise Missing(f"{shown(self.folder / 'report.json')} is of another database than {shown(database)} "
                          f"({', '.join(databases)})")
        for path in constraints:
            key = str(Path(path).relative_to(ROOT))
            if inputs.get(key) != sha256(path):
                raise Missing(f"the sign-off in {shown(self.folder)} read another {key} than the one committed now")

    @property
    def verdict(self):
        return self.report.get("verdict", "ERROR")

    def figure(self, name, what):
        if name not in self.figures:
            raise Missing(f"{what}: {shown(self.folder / 'report.json')} has no figure {name}")
        return float(self.figures[name])

    def item(self, check, name, what):
        for entry in self.checks.get(check, {}).get("items", []):
            if entry["name"] == name:
                if entry["status"] == "error":
                    raise Missing(f"{what}: the sign-off could not measure {check}:{name} ({entry['text']})")
                return entry
        raise Missing(f"{what}: {shown(self.folder / 'report.json')} has no item {check}:{name}")

    def status(self, check):
        return self.checks.get(check, {}).get("status", "not run")

    def session(self, mode, corner):
        """What the sign-off's timing session read: its libraries, database, parasitics and constraints."""
        import tkinter

        script = self.folder / "timing" / mode / corner / "sta.tcl"
        if not script.is_file():
            raise Missing(f"port and reset slack, {mode} at {corner}: {shown(script)} is missing")
        tcl = tkinter.Tcl()
        tcl.eval("namespace eval ::so {}")
        for line in script.read_text().splitlines():
            if line.startswith("if {[catch {"):
                break
            if line.startswith("set ::so::"):
                tcl.eval(line)
        job = {name: tcl.eval(f"set ::so::{name}") for name in ("odb", "spef", "root", "helper")}
        job.update({name: list(tcl.splitlist(tcl.eval(f"set ::so::{name}"))) for name in ("libs", "sdc", "vars")})
        if not job["spef"] or not Path(job["spef"]).is_file():
            raise Missing(f"port and reset slack, {mode} at {corner}: the sign-off's session read no parasitics "
                          f"(see {shown(script)})")
        return job

    def ir_log(self, net):
        path = self.folder / "ir" / f"{net}.log"
        if not path.is_file():
            raise Missing(f"supply voltage of {net}: {shown(path)} is missing")
        found = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", path.read_text())
        if not found:
            raise Missing(f"supply voltage of {net}: {shown(path)} states none")
        return float(found[1])

    def segments(self, net):
        path = self.folder / "ir" / f"{net}.current.csv"
        if not path.is_file():
            raise Missing(f"strap-end currents of {net}: {shown(path)} is missing")
        rows = []
        with open(path) as stream:
            for row in csv.reader(stream):
                if row and row[0] == "met5" and row[3] == "met5":
                    rows.append((float(row[1]), float(row[2]), float(row[4]), float(row[5]), abs(float(row[6]))))
        return rows

    def capacitance_rows(self, corner):
        """{pin: (limit, value, over)} from the report of the worst pin and those over their capacitance limit, in fF."""
        path = self.folder / "timing/func" / corner / "max_capacitance.rpt"
        if not path.is_file():
            raise Missing(f"SRAM read loads: {shown(path)} is missing")
        rows = {}
        for line in path.read_text().splitlines():
            found = re.fullmatch(r"(\S+).*?\s(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*\((MET|VIOLATED)\)\s*", line)
            if found:
                rows[found[1]] = (float(found[2]), float(found[3]), found[5] == "VIOLATED")
        return rows


def bound(entry):
    """(value, bar, rest) of an at-most or at-least item, as 'VALUE UNIT (at most BAR), REST'."""
    found = re.match(r"(-?[\d.e+-]+)\s*\S*\s*\(at (?:most|least) (-?[\d.e+-]+)\)(?:, (.*))?$", entry["text"])
    if not found:
        raise Missing(f"cannot read the item {entry['name']}: {entry['text']}")
    return float(found[1]), float(found[2]), found[3] or ""


# DATABASE
def database_facts(database, work):
    """Runs inside openroad -python: the figures that the final database gives."""
    import odb
    from openroad import Design, Tech

    sys.path.insert(0, str(ROOT / "scripts"))
    import scan_shift

    # The scan check's reader loads the database into a design of its own
    chains, scan_flops = scan_shift.read_database(database, work / "scan_netlist.v")
    tech = Tech()
    design = Design(tech)
    design.readDb(str(database))
    block = design.getBlock()
    scale = block.getDbUnitsPerMicron()

    def box(shape):
        return [shape.xMin() / scale, shape.yMin() / scale, shape.xMax() / scale, shape.yMax() / scale]

    facts = {"die": box(block.getDieArea()), "core": box(block.getCoreArea())}

    # Pins
    facts["pins"] = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        shapes = [(shape.getTechLayer().getName(), box(shape)) for pin in bterm.getBPins() for shape in pin.getBoxes()]
        facts["pins"][bterm.getName()] = {"io": bterm.getIoType(), "shapes": shapes}
    facts["tracks"] = {}
    for grid in block.getTrackGrids():
        pitches = {}
        for axis in ("X", "Y"):
            count = getattr(grid, f"getNumGridPatterns{axis}")()
            if count:
                pitches[axis.lower()] = getattr(grid, f"getGridPattern{axis}")(0)[2] / scale
        facts["tracks"][grid.getTechLayer().getName()] = pitches
    facts["layers"] = [layer.getName() for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"]

    # Straps
    facts["supplies"] = {}
    for name in SUPPLIES:
        net = block.findNet(name)
        wires = [(shape.getTechLayer().getName(), box(shape)) for wire in net.getSWires()
                 for shape in wire.getWires() if not shape.isVia()]
        pins = [(shape.getTechLayer().getName(), box(shape)) for bterm in net.getBTerms()
                for pin in bterm.getBPins() for shape in pin.getBoxes()]
        facts["supplies"][name] = {"wires": wires, "pins": pins}

    # Macros
    facts["macros"] = [{"name": inst.getName(), "master": inst.getMaster().getName(), "box": box(inst.getBBox())}
                       for inst in block.getInsts() if inst.getMaster().isBlock()]

    # Chains
    facts["chains"] = [{"flops": len(chain["flops"]), "inverted": chain["inverted"], "problem": chain["problem"],
                        "clocks": chain["clocks"]} for chain in chains]
    facts["scan_flops"] = len(scan_flops)

    # Clock sinks
    def driver(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm
        return None

    def clock_port(iterm):
        net = iterm.getNet()
        for _ in range(200):
            source = driver(net) if net is not None else None
            if source is None:
                return None
            if isinstance(source, odb.dbBTerm):
                return source.getName()
            inst = source.getInst()
            master = inst.getMaster().getName()
            if scan_shift.REPEATER.search(master):
                net = inst.findITerm("A").getNet()
            elif scan_shift.CLOCK_GATE.search(master):
                net = inst.findITerm("CLK").getNet()
            else:
                return None
        return None

    sinks = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            for iterm in inst.getITerms():
                if re.fullmatch(r"clk\d", iterm.getMTerm().getName()):
                    port = clock_port(iterm)
                    if port is not None:
                        sinks.setdefault(port, {"registers": 0, "macro_pins": 0})["macro_pins"] += 1
            continue
        clock_pin = inst.findITerm("CLK")
        if clock_pin is None or scan_shift.CLOCK_GATE.search(master.getName()):
            continue
        if inst.findITerm("Q") is None and inst.findITerm("Q_N") is None:
            continue
        port = clock_port(clock_pin) or "none"
        sinks.setdefault(port, {"registers": 0, "macro_pins": 0})["registers"] += 1
    facts["sinks"] = sinks
    return facts


# TIMING SESSION
# Each mode and corner is timed in an openroad session of its own, as the
# sign-off timed it, because with several corners loaded the fast view takes the
# slow delays. The session reads what the sign-off's session read and answers
# for the port groups, whose paths the sign-off does not report by port.
SESSION_TCL = r"""
suppress_message STA 1212
foreach library $notes_libs { read_liberty $library }
read_db $notes_odb

proc notes_parasitics {} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::notes_spef] 1]
    read_spef $::notes_spef
    sta::set_path_divider /
}
notes_parasitics

source $notes_helper
set ::clock_tree_built 1
foreach {name value} $notes_vars { set ::$name $value; set ::env($name) $value }
cd $notes_root

# A load on a supply port crashes the timer, and the SDC loads all inputs
foreach command {port_ext_pin_cap port_ext_wire_cap} {
    rename ::sta::set_$command ::sta::notes_$command
    proc ::sta::set_$command {port args} [format {if {[port_direction $port] ni {power ground}} { notes_%s $port {*}$args }} $command]
}
foreach file $notes_sdc { source $file }
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The parasitics again, since the loads that the SDC set are timed wrongly until they are read
notes_parasitics
set_cmd_units -time ns

set out [open $notes_answer w]
foreach side {max min} {
    puts $out [join [list worst $side [format %.6f [expr {[sta::worst_slack_cmd $side] * 1e9}]]] \t]
}
foreach clock $notes_clocks {
    puts $out [join [list arrival $clock [format %.6f [mean_clock_arrival $clock]]] \t]
}
foreach {key way ports} $notes_groups {
    foreach side {max min} {
        foreach end [find_timing_paths -path_delay $side -$way [get_ports $ports] -group_path_count 10000000] {
            puts $out [join [list path $key $side [format %.6f [expr {[$end slack] * 1e9}]] [$end check_role] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] \t]
        }
    }
}
close $out
"""


def tcl_word(value):
    if isinstance(value, (list, tuple)):
        return "[list " + " ".join(tcl_word(part) for part in value) + "]"
    text = str(value)
    if re.search(r"[{}\\]", text):
        raise ValueError(f"cannot pass {text!r} to the timing session")
    return "{" + text + "}"


def timing_session(job, work, name):
    """(worst slack by side, mean arrival by clock, {group: {side: [(slack, role, start, end)]}})."""
    script = work / f"{name}.tcl"
    answer = work / f"{name}.tsv"
    log = work / f"{name}.log"
    groups = [part for key, (way, ports) in job["groups"].items() for part in (key, way, ports)]
    settings = {"libs": job["libs"], "odb": job["odb"], "spef": job["spef"], "helper": job["helper"],
                "vars": job["vars"], "root": job["root"], "sdc": job["sdc"], "clocks": job["clocks"],
                "groups": groups, "answer": str(answer)}
    lines = [f"set notes_{key} {tcl_word(value)}" for key, value in settings.items()]
    script.write_text("\n".join(lines) + "\n" + SESSION_TCL)
    answer.unlink(missing_ok=True)
    with open(log, "w") as stream:
        status = subprocess.run(OPENROAD + [str(script)], stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    if status != 0 or not answer.is_file():
        tail = "".join(log.read_text().splitlines(True)[-3:]).rstrip()
        raise Missing(f"the {name} session ended with status {status}; see {shown(log)}: {tail}")
    found = {"worst": {}, "arrival": {}, "groups": {}}
    for row in (line.split("\t") for line in answer.read_text().splitlines()):
        if row[0] == "worst":
            found["worst"][row[1]] = float(row[2])
        elif row[0] == "arrival":
            found["arrival"][row[1]] = float(row[2])
        elif row[0] == "path":
            key, side = row[1], row[2]
            found["groups"].setdefault(key, {"max": [], "min": []})[side].append(
                (float(row[3]), row[4], row[5], row[6]))
    return found


def database_session(database, work):
    job = work / "database.job.json"
    answer = work / "database.json"
    log = work / "database.log"
    job.write_text(json.dumps({"database": str(database)}))
    answer.unlink(missing_ok=True)
    command = OPENROAD + ["-python", __file__, "--", "--database-session", str(job), "--answer", str(answer)]
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    if status != 0 or not answer.is_file():
        tail = "".join(log.read_text().splitlines(True)[-3:]).rstrip()
        raise Missing(f"the database session ended with status {status}; see {shown(log)}: {tail}")
    return json.loads(answer.read_text())


# NOTES
class Notes:
    def __init__(self, options):
        self.options = options
        self.run = options.run
        self.revision = options.revision
        self.work = Path(options.work or ROOT / "build" / self.revision).absolute()
        self.signoff_folder = Path(options.signoff or ROOT / "build/signoff" / self.revision).absolute()
        self.database = self.work / RESULTS / "6_final.odb"
        self.scratch = ROOT / "build/notes" / self.revision
        self.config = ROOT / "signoff" / f"{self.revision}.toml"
        self.values = {}
        self.missing = []

    def need(self, what, function):
        """A figure, or its absence noted, so that one run names every missing figure."""
        try:
            return function()
        except Missing as error:
            self.missing.append(f"{what}: {error}")
            return None

    # INPUTS
    def read_inputs(self):
        self.func = Constraints(ROOT / "constraints/func.sdc")
        self.shift = Constraints(ROOT / "constraints/shift.sdc")
        self.settings = tomllib.loads(self.config.read_text())
        self.limits = tomllib.loads((ROOT / self.settings["include"]).read_text())
        names = [entry["name"] for entry in self.limits.get("corner", []) + self.settings.get("corner", [])] or KIT_CORNERS
        self.corners = {corner_word(name): name for name in names}
        if set(self.corners) != set(CORNER_WORDS):
            raise Missing(f"corners: the sign-off's corners {', '.join(names)} are not one ss, one tt and one ff")
        if not self.database.is_file():
            raise Missing(f"the final database {shown(self.database)} is missing")
        self.scratch.mkdir(parents=True, exist_ok=True)
        self.layout = database_session(self.database, self.scratch)
        self.signoff = self.need("sign-off", lambda: Signoff(self.signoff_folder, self.database,
                                                              [self.func.path, self.shift.path]))

    def survey(self):
        """Every sign-off figure, item and file that the notes read, so that one run lists all that are absent."""
        report = self.signoff
        absent = []
        figures = [f"clock_arrival_{clock}_func_{self.corners[word]}_ns" for clock in CLOCKS for word in CORNER_WORDS]
        figures += [f"{word}_slack_{mode}_{corner}_ns" for word in ("setup", "hold") for mode in MODES
                    for corner in self.corners.values()]
        figures += ["power_mw", "macro_power_mw", "bench_event_latency_exception_cycles"]
        if self.revision == "railhead":
            figures.append("synth_cells")
        absent += [f"figure {name}" for name in figures if name not in report.figures]
        items = [("clocks", f"port_skew/func/{self.corners['ss']}/{clock}") for clock in CLOCKS]
        items += [("clocks", f"slew/{mode}/{self.corners['tt']}") for mode in MODES]
        items += [("ir", f"drop/{net}") for net in SUPPLIES] + [("power", "total")]
        items += [("electrical", f"capacitance/func/{self.corners['ss']}")]
        for check, name in items:
            found = [entry for entry in report.checks.get(check, {}).get("items", []) if entry["name"] == name]
            if not found:
                absent.append(f"item {check}:{name} ({check} {report.status(check)})")
            elif found[0]["status"] == "error":
                absent.append(f"item {check}:{name}, which the sign-off could not measure ({found[0]['text']})")
        files = [f"timing/{mode}/{corner}/sta.tcl" for mode in MODES for corner in self.corners.values()]
        files += [f"timing/func/{self.corners['ss']}/max_capacitance.rpt"]
        files += [f"ir/{net}.{kind}" for net in SUPPLIES for kind in ("log", "current.csv")]
        absent += [f"file {name}" for name in files if not (report.folder / name).is_file()]
        if absent:
            self.missing.append(f"{shown(report.folder)} lacks:\n    " + "\n    ".join(absent))
        return not absent

    def other_revision(self):
        other = next(name for name in REVISIONS if name != self.revision)
        return other, self.work.parent / other, self.signoff_folder.parent / other

    # STATUS
    def revision_state(self, name, work, folder):
        """What the other revision's folders hold: one of 'not built', 'stale', 'no report' or 'judged', and its report."""
        database = work / RESULTS / "6_final.odb"
        if not database.is_file():
            return "not built", None
        if name == "railhead_eco":
            start = work / RESULTS / "eco_base.odb"
            if not start.is_file() or sha256(start) != sha256(self.database):
                return "stale", None
        try:
            return "judged", Signoff(folder, database, [self.func.path, self.shift.path])
        except Missing:
            return "no report", None

    def status(self):
        report = self.signoff
        label = REVISIONS[self.revision]
        other, other_work, other_folder = self.other_revision()
        state, other_report = self.revision_state(other, other_work, other_folder)
        signed = [name for name, verdict in ((self.revision, report.verdict),
                                             (other, other_report.verdict if other_report else None)) if verdict == "PASS"]
        if len(signed) == 2:
            opening = "Both revisions are signed off."
        elif not signed:
            opening = "Neither revision is signed off."
        else:
            unsigned = other if signed[0] == self.revision else self.revision
            opening = f"The {REVISIONS[signed[0]]} is signed off and the {REVISIONS[unsigned]} is not."

        def named(statuses):
            return [name for name, check in report.checks.items() if check.get("status") in statuses]

        passed, opened, failed = named({"pass", "n/a"}), named({"open"}), named({"fail", "error"})
        not_run = report.report.get("not_run", [])
        parts = [opening, f"The sign-off of the {label} in run {self.run} ends SIGNOFF {report.verdict}, with "
                          f"{len(passed)} of {len(report.checks)} checks passed."]
        if opened:
            parts.append(f"Open, each with its figure in ``signoff/pending``: {sentence_list(opened)}.")
        if failed:
            parts.append(f"Failed, and not on the pending list: {sentence_list(failed)}.")
        if not_run:
            parts.append(f"Not run: {sentence_list(not_run)}.")
        if opened or failed:
            parts.append("The table gives each item that did not pass, and the README gives the same figures "
                         "against the targets.")
        blocks = [wrapped(" ".join(parts))]
        if opened or failed:
            blocks.append(self.failing_table(report))

        source = (f"The figures in these notes come from run {self.run}, the {label}. We read its final database "
                  "with ``openroad -python`` and took the rest from that run's sign-off reports and the committed "
                  "constraints, as listed under Sources at the end. ``make integration-notes RUN=NAME`` writes the "
                  "notes again from a later run.")
        if state == "judged":
            source += (f" The {REVISIONS[other]}'s sign-off ends SIGNOFF {other_report.verdict}; its figures "
                       f"are in its own notes, ``{NOTES_FILES[other]}``.")
        elif other == "railhead":
            source += " No sign-off report of the base revision's final database was found."
        elif state in ("not built", "stale"):
            source += (f" No ECO revision built from the database of {self.run} was found beside it, so these notes "
                       "give no figure of it.")
        else:
            source += " The ECO revision was built from this database but not signed off, so no figure of it is given."
        blocks.append(wrapped(source))
        self.values["status"] = "\n\n".join(blocks)

        cells = {self.revision: f"{self.signed_words(report)}, figures from {self.run}"}
        if state == "judged":
            cells[other] = self.signed_words(other_report)
        else:
            cells[other] = {"not built": f"Not built from the database of {self.run}",
                            "stale": f"Not built from the database of {self.run}",
                            "no report": "Built, not signed off"}[state]
        self.values["base_status"] = cells["railhead"]
        self.values["eco_status"] = cells["railhead_eco"]

    @staticmethod
    def signed_words(report):
        return f"{'Signed off' if report.verdict == 'PASS' else 'Not signed off'} (SIGNOFF {report.verdict})"

    def failing_table(self, report):
        rows = []
        for name, check in report.checks.items():
            if check.get("status") in ("pass", "n/a"):
                continue
            items = [entry for entry in check.get("items", []) if entry["status"] != "pass"]
            texts = [wrapped(f"``{entry['name']}``: {escaped(self.delivered(entry['text']))}", 73) for entry in items[:4]]
            if len(items) > 4:
                texts.append(f"and {len(items) - 4} more")
            rows.append([literal(name), check.get("status"), "\n\n".join(texts) or "no item"])
        return list_table(f"Checks not passed ({self.run})", [16, 10, 74], ["Check", "Status", "Items not passed"], rows)

    def delivered(self, text):
        """A sign-off text with the run's folders named as make lays them out in a checkout, build/signoff/REVISION
        and build/REVISION, since the folders of the machine that ran it mean nothing to the reader."""
        for folder, name in ((self.signoff_folder, f"build/signoff/{self.revision}"), (self.work, f"build/{self.revision}")):
            for form in sorted({str(folder), str(folder.resolve())}, key=len, reverse=True):
                text = text.replace(form, name)
        return text

    # OUTLINE AND PINS
    def outline(self):
        die, core = self.layout["die"], self.layout["core"]
        width, height = die[2] - die[0], die[3] - die[1]
        core_width, core_height = core[2] - core[0], core[3] - core[1]
        origin = "origin at the lower left corner" if die[:2] == [0, 0] else f"lower left corner at ({um(die[0])}, {um(die[1])})"
        routing = self.limits.get("routing", {})
        top, supply = routing.get("top_layer"), routing.get("top_supply_layer")
        if not top or not supply:
            raise Missing(f"signal and supply layers: {self.settings['include']} gives no [routing] layers")
        supply_layers = self.supply_layers()
        rows = [
            ["Die", f"{um(width)} x {um(height)} um ({width * height / 1e6:.4f} mm2), {origin}"],
            ["Core", f"({um(core[0])}, {um(core[1])}) to ({um(core[2])}, {um(core[3])}), "
                     f"{um(core_width)} x {um(core_height)} um"],
            ["Aspect ratio", f"{width / height:.2f}:1 for the die, {core_width / core_height:.2f}:1 for the core"],
            ["Signal routing", f"met1 to {top}, no signal wire on {supply}"],
            ["Supply", supply_layers],
        ]
        self.values["outline_table"] = list_table(f"Outline ({self.run})", [30, 70], ["Figure", "Value"], rows)

    def supply_layers(self):
        order = self.layout["layers"]
        wires = self.layout["supplies"]["VDD"]["wires"]
        pin_layers = {layer for layer, _ in self.layout["supplies"]["VDD"]["pins"]}
        layers = sorted({layer for layer, box in wires if max(box[2] - box[0], box[3] - box[1]) > 50}, key=order.index)
        if not layers or not pin_layers:
            raise Missing("supply layers: the database has no VDD wires or pins")
        words = [f"{layers[0]} rails"] + [f"{layer} straps" for layer in layers[1:] if layer not in pin_layers]
        words += [f"{layer} straps that are the block's supply pins" for layer in layers if layer in pin_layers]
        return ", ".join(words)

    def pin_edge(self, box):
        die = self.layout["die"]
        sides = {"West": box[0] <= die[0], "East": box[2] >= die[2], "South": box[1] <= die[1], "North": box[3] >= die[3]}
        found = [edge for edge, touches in sides.items() if touches]
        return found[0] if len(found) == 1 else None

    def pins(self):
        pins = self.layout["pins"]
        grouped = {index: [] for index in range(len(PIN_GROUPS))}
        for name in pins:
            index = next((index for index, patterns in enumerate(PIN_GROUPS) if matches(patterns, name)), None)
            if index is None:
                raise Missing(f"pins: port {name} belongs to no pin group of the notes")
            grouped[index].append(name)
        rows, used, shapes, spacing = [], set(), {}, {}
        for index, names in grouped.items():
            if not names:
                raise Missing(f"pins: the database has no port of {', '.join(PIN_GROUPS[index])}")
            edges, layers, centres = set(), set(), []
            for name in names:
                if len(pins[name]["shapes"]) != 1:
                    raise Missing(f"pins: {name} has {len(pins[name]['shapes'])} pin shapes, one expected")
                layer, box = pins[name]["shapes"][0]
                edge = self.pin_edge(box)
                if edge is None:
                    raise Missing(f"pins: {name} does not lie on one edge of the die")
                edges.add(edge)
                layers.add(layer)
                along = edge in ("West", "East")
                centres.append((box[1] + box[3]) / 2 if along else (box[0] + box[2]) / 2)
                width = box[3] - box[1] if along else box[2] - box[0]
                depth = box[2] - box[0] if along else box[3] - box[1]
                shapes.setdefault(layer, set()).add((round(width, 3), round(depth, 3)))
            if len(edges) != 1 or len(layers) != 1:
                raise Missing(f"pins: the group {', '.join(PIN_GROUPS[index])} lies on {len(edges)} edges and {len(layers)} layers")
            edge, layer = edges.pop(), layers.pop()
            used.add(edge)
            centres.sort()
            gaps = [after - before for before, after in zip(centres, centres[1:])]
            pitch = self.layout["tracks"].get(layer, {}).get("y" if edge in ("West", "East") else "x")
            if gaps and pitch:
                spacing.setdefault(layer, []).append((min(gaps), pitch))
            axis = "y" if edge in ("West", "East") else "x"
            labels = [literal(pattern) for pattern in PIN_GROUPS[index] if "*" in pattern] or bus_names(
                sorted(names, key=lambda name: (PIN_GROUPS[index].index(base_of(name)), self.bit(name))))
            rows.append([edge, self.label_lines(labels), str(len(names)), layer,
                         f"{axis} {um(centres[0])} to {um(centres[-1])}"])
        self.values["pin_table"] = list_table(f"Pins ({self.run})", [10, 44, 8, 8, 30],
                                              ["Edge", "Ports", "Pins", "Layer", "Pin centres (um)"], rows)
        bare = [edge.lower() for edge in EDGES if edge not in used]
        self.values["bare_edges"] = (f"The {sentence_list(bare)} edge{'s have' if len(bare) > 1 else ' has'} no pins."
                                     if bare else "")

        order = self.layout["layers"]
        sizes = []
        for layer in sorted(shapes, key=order.index):
            if len(shapes[layer]) != 1:
                raise Missing(f"pins: the {layer} pins differ in size ({sorted(shapes[layer])})")
            width, depth = next(iter(shapes[layer]))
            verb = "is " if not sizes else ""
            sizes.append(f"a {layer} pin {verb}{um(width)} um wide and {um(depth)} um deep")
        sizes = ", and ".join(sizes)
        spaced, tracks = [], []
        for layer in sorted(spacing, key=order.index):
            least = min(gap for gap, _ in spacing[layer])
            spaced.append(f"{um(least)} um {'apart ' if not spaced else ''}on {layer}")
            tracks.append(least / spacing[layer][0][1])
        whole = all(abs(count - round(count)) < 0.01 for count in tracks)
        if whole and len({round(count) for count in tracks}) == 1:
            count = round(tracks[0])
            track_words = f"{NUMBER_WORDS.get(count, count)} routing track{'s' if count > 1 else ''}" + \
                (" in both cases" if len(tracks) == 2 else " in every case" if len(tracks) > 2 else "")
        else:
            track_words = sentence_list(f"{count:.3g}" for count in tracks) + " routing tracks"
        self.values["pin_shapes"] = (f"{sizes[0].upper()}{sizes[1:]}. Neighbouring pins are at least "
                                     f"{sentence_list(spaced)}, {track_words}.")

    @staticmethod
    def bit(name):
        found = re.search(r"\[(\d+)\]$", name)
        return -int(found[1]) if found else 0

    @staticmethod
    def label_lines(labels):
        lines, line = [], ""
        for label in labels:
            piece = label + ","
            if line and len(line) + len(piece) > 70:
                lines.append(line)
                line = ""
            line = f"{line} {piece}".strip()
        lines.append(line)
        return "\n".join(lines).rstrip(",")

    def spans(self):
        text = (ROOT / "flow/scripts/pins.tcl").read_text()
        found = re.search(r"^set margin ([\d.]+)", text, re.MULTILINE)
        if not found:
            raise Missing("pin spans: flow/scripts/pins.tcl sets no margin")
        margin = float(found[1])

        def macro(pattern):
            hits = [entry["box"] for entry in self.layout["macros"] if fnmatch.fnmatchcase(entry["name"], pattern)]
            if len(hits) != 1:
                raise Missing(f"pin spans: {len(hits)} macros match {pattern}")
            return hits[0]

        band = (macro("*u_imem?u_bank2")[3], macro("*u_imem?u_bank0")[1])
        west_column = (macro("*u_imem?u_bank1")[2], macro("*u_regfile?u_copy_a")[0])
        east_column = (macro("*u_regfile?u_copy_a")[2], macro("*u_dmem?u_lane0")[0])

        def span(axis, pair):
            return f"{axis} {um(pair[0] + margin)} to {um(pair[1] - margin)}"

        self.values["span_margin"] = short(margin)
        self.values["spans"] = (f"{span('y', band)} on the west edge, {span('x', west_column)} over the hub's west "
                                f"column (north and south) and {span('x', east_column)} over the hub's east column (south)")

    # POWER
    def straps(self):
        """{net: [strap box]}, the full-length straps on the supply pins' layer."""
        die = self.layout["die"]
        found = {}
        for net in SUPPLIES:
            pins = self.layout["supplies"][net]["pins"]
            layers = {layer for layer, _ in pins}
            if len(layers) != 1:
                raise Missing(f"straps: the {net} pins are on {len(layers)} layers")
            boxes = [box for layer, box in pins if box[2] - box[0] > 0.5 * (die[2] - die[0])]
            found[net] = sorted(boxes, key=lambda box: box[1])
            if not found[net]:
                raise Missing(f"straps: {net} has no pin across the die")
        return found, layers.pop()

    def power_grid(self):
        straps, layer = self.straps()
        die = self.layout["die"]
        every = [box for boxes in straps.values() for box in boxes]
        widths = {round(box[3] - box[1], 3) for box in every}
        if len(widths) != 1:
            raise Missing(f"straps: the {layer} straps differ in width ({sorted(widths)})")
        width = widths.pop()
        left, right = min(box[0] for box in every), max(box[2] for box in every)
        whole = left <= die[0] and right >= die[2]
        self.values["strap_width"] = short(width)
        self.values["strap_span"] = f"x = {short(left)} to x = {um(right)}" + (", the whole die" if whole else "")
        ends = {(round(box[2] - box[0], 3), round(box[3] - box[1], 3)) for net in SUPPLIES
                for _, box in self.layout["supplies"][net]["pins"] if box[2] - box[0] < 0.5 * (die[2] - die[0])}
        if len(ends) != 1:
            raise Missing(f"straps: the strap ends are not one square size ({sorted(ends)})")
        end = ends.pop()
        self.values["strap_end"] = f"{short(end[0])} x {short(end[1])}"

        sources = self.settings.get("power", {}).get("sources", {})
        points = [point for net in SUPPLIES for point in sources.get(net, [])]
        if not points:
            raise Missing(f"supply points: {shown(self.config)} gives no power.sources")
        self.values["config"] = shown(self.config)
        self.values["source_count"] = str(len(points))
        self.values["source_x"] = sentence_list(f"x = {um(x)}" for x in sorted({point[1] for point in points}))

        centres = {net: [round((box[1] + box[3]) / 2, 3) for box in straps[net]] for net in SUPPLIES}
        merged = sorted((y, net) for net in SUPPLIES for y in centres[net])
        gaps = {round(after[0] - before[0], 3) for before, after in zip(merged, merged[1:])}
        alternate = all(before[1] != after[1] for before, after in zip(merged, merged[1:]))
        described = []
        for net in sorted(SUPPLIES, key=lambda net: centres[net][0]):
            ys = centres[net]
            pitches = {round(after - before, 3) for before, after in zip(ys, ys[1:])}
            if len(pitches) == 1:
                pitch = pitches.pop()
                place = f"y = {um(ys[0])} + {short(pitch)} k (k = 0 to {len(ys) - 1})"
            else:
                place = "y = " + ", ".join(um(y) for y in ys)
            described.append(f"{net} has {len(ys)} straps at {place}" if not described else f"{net} has {len(ys)} at {place}")
        lead = f"The straps alternate, {short(gaps.pop())} um apart. " if alternate and len(gaps) == 1 else ""
        self.values["strap_rows"] = f"{lead}{' and '.join(described)}."

        # Short straps beside the macros fall between the grid's own, so the grid's pitch is the commonest gap
        gaps = []
        for net in SUPPLIES:
            xs = sorted({round((box[0] + box[2]) / 2, 3) for wire_layer, box in self.layout["supplies"][net]["wires"]
                         if wire_layer == "met4" and box[3] - box[1] > 10 * (box[2] - box[0])})
            gaps += [round(after - before, 3) for before, after in zip(xs, xs[1:])]
        pitch = max(set(gaps), key=gaps.count) if gaps else None
        if pitch is None or gaps.count(pitch) < len(gaps) / 2:
            raise Missing("met4 straps: no pitch is common to most of them")
        self.values["met4_pitch"] = short(pitch)
        return straps

    def strap_ends(self, straps):
        report = self.signoff
        currents = {}
        for net in SUPPLIES:
            segments = report.segments(net)
            for box in straps[net]:
                y = (box[1] + box[3]) / 2
                on = [segment for segment in segments if abs(segment[1] - y) < 0.01 and abs(segment[3] - y) < 0.01]
                if not on:
                    raise Missing(f"strap-end currents: ir/{net}.current.csv has no met5 segment at y = {um(y)}")
                west = min(on, key=lambda segment: min(segment[0], segment[2]))
                east = max(on, key=lambda segment: max(segment[0], segment[2]))
                currents[(y, net)] = (west[4] * 1e3, east[4] * 1e3)
        rows = [f'   "{um(y)}", {net}, {west:.2f}, {east:.2f}' for (y, net), (west, east) in sorted(currents.items())]
        totals = {net: [sum(value[side] for key, value in currents.items() if key[1] == net) for side in (0, 1)]
                  for net in SUPPLIES}
        rails = {net: sum(totals[net]) for net in SUPPLIES}
        if len({f"{value:.1f}" for value in rails.values()}) == 1:
            rail = f"{rails['VDD']:.1f}"
        else:
            rail = f"{rails['VDD']:.1f} (VDD) and {rails['VSS']:.1f} (VSS)"
        corner = self.power_corner()
        self.values["rail_current"] = rail
        self.values["strap_end_table"] = "\n".join([
            f".. csv-table:: Strap ends ({self.run}, workload at {corner_word(corner)})",
            '   :header: "y (um)", "Net", "West end (mA)", "East end (mA)"',
            "   :widths: 25 25 25 25", ""] + rows)
        (y, net), (west, east) = max(currents.items(), key=lambda entry: max(entry[1]))
        largest = max(west, east)
        self.values["strap_end_sums"] = (
            f"The west ends carry {totals['VDD'][0]:.1f} mA of VDD and {totals['VSS'][0]:.1f} mA of VSS, the east ends "
            f"{totals['VDD'][1]:.1f} and {totals['VSS'][1]:.1f} mA. The largest current at one end is {largest:.2f} mA "
            f"({net}, y = {um(y)}, {'west' if west >= east else 'east'}).")

    def power_corner(self):
        entry = self.signoff.item("power", "total", "power corner")
        found = re.search(r"corner (\S+)$", entry["text"])
        if not found:
            raise Missing(f"power corner: cannot read the item power:total ({entry['text']})")
        return found[1]

    def drop(self):
        report = self.signoff
        limit = float(self.limits.get("limits", {}).get("ir_drop_pct", 0))
        if not limit:
            raise Missing(f"drop limit: {self.settings['include']} gives no limits.ir_drop_pct")
        supply = report.ir_log("VDD")
        limit_mv = limit / 100 * supply * 1000
        self.values["drop_limit"] = f"{short(limit)}%"
        self.values["drop_limit_mv"] = f"{limit_mv:.0f}"
        self.values["supply"] = short(supply)
        rows, points = [], {}
        for net in SUPPLIES:
            entry = report.item("ir", f"drop/{net}", f"static drop of {net}")
            share, _, rest = bound(entry)
            found = re.match(r"([\d.e+-]+) mV at (\S+) \(([-\d.e+]+), ([-\d.e+]+)\)", rest)
            if not found:
                raise Missing(f"static drop of {net}: cannot read the item ir:drop/{net} ({entry['text']})")
            millivolts = float(found[1])
            points[net] = (found[2], float(found[3]), float(found[4]))
            left = limit_mv - millivolts
            rows.append([net, f"{millivolts:.1f} mV ({share:.2f}%)", f"{100 * share / limit:.0f}%",
                         f"{left:.1f} mV ({100 * left / (supply * 1000):.2f}%)"])
        self.values["drop_table"] = list_table(
            f"Static drop at {self.values.get('rail_current', '?')} mA a rail ({self.run})", [12, 40, 16, 32],
            ["Rail", "Worst drop in the block", f"Share of {short(limit)}%", "Left for the chip's grid"], rows)
        if len({value for value in points.values()}) == 1:
            instance, x, y = points["VDD"]
            self.values["worst_points"] = f"Both worst points lie in {self.place_words(instance)}, at ({um(x)}, {um(y)})."
        else:
            parts = [f"the worst {net} point lies in {self.place_words(instance)} at ({um(x)}, {um(y)})"
                     for net, (instance, x, y) in points.items()]
            text = " and ".join(parts)
            self.values["worst_points"] = text[0].upper() + text[1:] + "."

    def place_words(self, instance):
        for pattern, words in MACRO_WORDS:
            found = re.search(pattern, instance)
            if found:
                return words.format(found[1].upper() if found[1].isalpha() else found[1])
        return f"the cell {literal(instance)}"

    # CLOCKS
    def clocks(self):
        report = self.signoff
        corners = self.corners
        func_periods, shift_periods = self.func.periods(), self.shift.periods()
        pins = self.layout["pins"]
        cells = {"pin": [], "function": [], "shift": [], "setup": [], "hold": [], "sinks": [], "arrival": [], "spread": []}
        spread_states = set()
        untraced = self.layout["sinks"].get("none")
        if untraced:
            raise Missing(f"clock sinks: {untraced['registers']} registers reach no clock port through buffers and gates")
        for clock in CLOCKS:
            if clock not in func_periods or clock not in shift_periods:
                raise Missing(f"period of {clock}: a committed SDC creates no clock {clock}")
            layer, box = pins[clock]["shapes"][0]
            cells["pin"].append(f"{layer}, y {um((box[1] + box[3]) / 2)}")
            cells["function"].append(f"{ns(func_periods[clock])} ns ({mhz(func_periods[clock])} MHz)")
            cells["shift"].append(f"{ns(shift_periods[clock])} ns ({mhz(shift_periods[clock])} MHz)")
            cells["setup"].append(f"{short(self.func.uncertainty(clock, 'setup'))} ns, "
                                  f"{short(self.shift.uncertainty(clock, 'setup'))} ns")
            holds = {self.func.uncertainty(clock, "hold"), self.shift.uncertainty(clock, "hold")}
            cells["hold"].append(" and ".join(f"{short(value)} ns" for value in sorted(holds)))
            sinks = self.layout["sinks"].get(clock)
            if not sinks:
                raise Missing(f"sinks of {clock}: no register of the database is clocked from {clock}")
            words = f"{number(sinks['registers'], 0)} registers"
            if sinks["macro_pins"]:
                words += f" and {sinks['macro_pins']} SRAM clock pins"
            cells["sinks"].append(words)
            means = [self.arrival(clock, corners[word]) for word in CORNER_WORDS]
            cells["arrival"].append(", ".join(f"{value:.2f}" for value in means[:-1]) + f" and {means[-1]:.2f} ns")
            entry = report.item("clocks", f"port_skew/func/{corners['ss']}/{clock}", f"port registers of {clock}")
            value, bar, _ = bound(entry)
            cells["spread"].append(f"{value:.2f} ns ({short(bar)})" + ("" if entry["status"] == "pass" else
                                                                           f", {FAILED_WORDS.get(entry['status'], entry['status'])}"))
            spread_states.add(entry["status"])
        labels = [("pin", "Pin"), ("function", "Period in function"), ("shift", "Period in shift"),
                  ("setup", "Setup uncertainty, function and shift"), ("hold", "Hold uncertainty"),
                  ("sinks", "Sinks"), ("arrival", "Mean arrival at the registers, ss, tt and ff"),
                  ("spread", "Port registers from the mean at ss, and the limit")]
        rows = [[label] + cells[key] for key, label in labels]
        self.values["clock_table"] = list_table(f"Clocks ({self.run})", [34, 33, 33],
                                                ["Figure"] + [literal(clock) for clock in CLOCKS], rows)

        worst = None
        for mode in MODES:
            entry = report.item("clocks", f"slew/{mode}/{corners['tt']}", "clock-pin slew")
            value, bar, rest = bound(entry)
            if worst is None or value > worst[0]:
                worst = (value, bar, rest, entry["status"])
        value, bar, rest, state = worst
        over = re.search(r"(\d+) of (\d+) pins over", rest)
        if state == "pass":
            self.values["clock_slew"] = (f"Clock pins reach at most {value:.0f} ps of slew at tt, within the limit of "
                                         f"{bar:.0f} ps.")
        else:
            count = f" ({over[1]} of {number(int(over[2]), 0)} pins)" if over else ""
            also = " as well" if state in spread_states else ""
            verb = "is open" if state == "open" else "fails the check"
            self.values["clock_slew"] = (f"Clock pins reach {value:.0f} ps of slew at tt against a limit of "
                                         f"{bar:.0f} ps{count}, which {verb}{also}.")

    def arrival(self, clock, corner):
        value = self.signoff.figure(f"clock_arrival_{clock}_func_{corner}_ns", f"mean arrival of {clock} at {corner}")
        own = self.timing[("func", corner)]["arrival"][clock]
        if abs(own - value) > 0.002:
            raise Missing(f"mean arrival of {clock} at {corner}: the notes' own session gives {own:.4f} ns and the "
                          f"sign-off {value:.4f} ns, so the sessions do not time what the sign-off timed")
        return value

    # TIMING
    def timing_sessions(self):
        report = self.signoff
        corners = self.corners
        ports = list(self.layout["pins"])
        groups = {}
        for group in BUDGET_GROUPS:
            members = [name for name in ports if matches(group["ports"], name)]
            if not members:
                raise Missing(f"port budgets: the database has no port of {group['words']}")
            inputs = [name for name in members if self.layout["pins"][name]["io"] == "INPUT"]
            outputs = [name for name in members if self.layout["pins"][name]["io"] == "OUTPUT"]
            if inputs:
                groups[f"{group['key']}:in"] = ("from", inputs)
            if outputs:
                groups[f"{group['key']}:out"] = ("to", outputs)
        jobs = {}
        for mode in MODES:
            for word, corner in corners.items():
                job = report.session(mode, corner)
                job.update({"clocks": CLOCKS, "groups": groups})
                jobs[(mode, corner)] = job
        with ThreadPoolExecutor(SESSIONS) as pool:
            futures = {key: pool.submit(timing_session, job, self.scratch, f"timing_{key[0]}_{key[1]}")
                       for key, job in jobs.items()}
            self.timing = {key: future.result() for key, future in futures.items()}

        # Each session must give the sign-off's own worst slack, or its port slacks are not the sign-off's
        for (mode, corner), answer in self.timing.items():
            for side, word in (("max", "setup"), ("min", "hold")):
                theirs = report.figure(f"{word}_slack_{mode}_{corner}_ns", f"worst {word} slack, {mode} at {corner}")
                if abs(answer["worst"][side] - theirs) > 0.002:
                    raise Missing(f"worst {word} slack, {mode} at {corner}: the notes' own session gives "
                                  f"{answer['worst'][side]:.4f} ns and the sign-off {theirs:.4f} ns")

    def paths(self, key, mode, corner, side):
        rows = []
        for way in ("in", "out"):
            rows += self.timing[(mode, corner)]["groups"].get(f"{key}:{way}", {}).get(side, [])
        return rows

    def worst(self, key, mode, side, roles=None, corners=None):
        """(slack, role, start, end, corner, failing endpoints) of the worst path, or None."""
        found = None
        for word, corner in self.corners.items():
            if corners and word not in corners:
                continue
            rows = [row for row in self.paths(key, mode, corner, side) if roles is None or row[1] in roles]
            if not rows:
                continue
            best = min(rows)
            failing = len({row[3] for row in rows if row[0] < 0})
            if found is None or best[0] < found[0]:
                found = (*best, word, failing)
        return found

    # PORT BUDGETS
    def budgets(self):
        self.values["driver"] = self.func.driver()
        self.values["load"] = short(round(self.func.load_pf() * 1000, 3))
        ports = self.layout["pins"]
        slack_state = self.signoff.status("slack")
        rows, misses = [], []
        for group in BUDGET_GROUPS:
            key = group["key"]
            if key == "core_reset":
                continue
            members = [name for name in ports if matches(group["ports"], name)]
            label = self.label_lines((group.get("label") or ", ".join(map(literal, group["ports"]))).split(", "))
            mode = group["mode"]
            sdc = self.shift if mode == "shift" else self.func
            budget = self.budget(sdc, members, group["words"])
            clock = budget["clock"]
            delays = f"{ns(budget['max'])}, {ns(budget['min'])}"
            if mode == "shift":
                functional = self.budget(self.func, members, group["words"])
                delays += f" in shift ({ns(functional['max'])} in function)"
            setup = self.worst(key, mode, "max", corners=["ss"])
            hold = self.worst(key, mode, "min")
            if setup is None or hold is None:
                raise Missing(f"port budgets: no timed path of the {group['words']} in the {mode} mode")
            setup_text = slack(setup[0]) + ("" if setup[1] in ("setup", "output setup") else f" ({setup[1]})")
            hold_text = f"{slack3(hold[0])} at {hold[4]}"
            if hold[1] not in ("hold", "output hold"):
                hold_text += f" ({hold[1]})"
            if hold[0] < 0:
                noun = "register" if "/" in hold[3] else "port"
                hold_text += f" ({hold[5]} {noun}{'s' if hold[5] > 1 else ''}), {FAILED_WORDS.get(slack_state, slack_state)}"
                misses.append((group, hold, clock))
            rows.append([label, literal(clock), delays, setup_text, hold_text])
            if key == "fabric_scan":
                rows.append(self.held_row())
        rows.append(self.core_reset_row())
        self.values["budget_table"] = list_table(
            f"Port budgets ({self.run})", [26, 12, 20, 18, 24],
            ["Ports", "Clock", "External delay, max and min (ns)", "Setup slack at ss (ns)", "Hold slack, worst corner (ns)"],
            rows)
        self.values["hold_misses"] = self.hold_words(misses)

    def budget(self, sdc, members, words):
        found = set()
        for name in members:
            command = "set_input_delay" if self.layout["pins"][name]["io"] == "INPUT" else "set_output_delay"
            delay = sdc.port_delay(command, name)
            if "max" not in delay or "min" not in delay:
                raise Missing(f"port budgets: {shown(sdc.path)} gives {name} no {command} -max and -min")
            found.add((delay["max"][0], delay["min"][0], delay["max"][1]))
        if len(found) != 1:
            raise Missing(f"port budgets: the {words} have {len(found)} different budgets in {shown(sdc.path)}")
        most, least, clock = found.pop()
        return {"max": most, "min": least, "clock": clock}

    def held_row(self):
        for name in TEST_CONTROLS:
            for sdc in (self.func, self.shift):
                if sdc.case_value(name) is None:
                    raise Missing(f"test controls: {shown(sdc.path)} does not hold {name} by case analysis")
        budget = self.budget(self.func, TEST_CONTROLS, "test controls")
        return [", ".join(literal(name) for name in TEST_CONTROLS), literal(budget["clock"]),
                f"{ns(budget['max'])}, {ns(budget['min'])}", "held constant", "held constant"]

    def core_reset_row(self):
        port = "rst_core_n"
        function, shift = self.func.max_delay_from(port), self.shift.max_delay_from(port)
        if not self.func.hold_false_from(port):
            raise Missing(f"core reset: {shown(self.func.path)} keeps a hold check from {port}")
        worst = self.worst("core_reset", "func", "max", corners=["ss"])
        if worst is None:
            raise Missing("core reset: no timed path from rst_core_n in the function mode at ss")
        self.core_reset = (function, worst)
        return [literal(port), "none", f"``set_max_delay`` {ns(function)} ns ({ns(shift)} ns in shift)",
                f"{slack(worst[0])} ({worst[1]})", "not checked"]

    def hold_words(self, misses):
        if not misses:
            return "Every port path meets hold at every corner."
        parts = []
        for group, hold, clock in misses:
            margin = math.ceil(-hold[0] * 100 - 1e-9) / 100
            start, end = (literal(register_of(name)) for name in hold[2:4])
            parts.append(f"The {group['words']} miss hold at {hold[4]} by {-hold[0]:.3f} ns ({start} into {end}).")
            if group["key"].endswith("outputs") or group["key"] == "deadline_misses":
                parts.append(f"Until a build shows the miss closed, the chip must expect those outputs to change up "
                             f"to {margin:.2f} ns before the block's mean {literal(clock)} arrival at {hold[4]}.")
            else:
                parts.append(f"Until a build shows the miss closed, the chip must hold those inputs at least "
                             f"{margin:.2f} ns past the block's mean {literal(clock)} arrival at {hold[4]}.")
        return " ".join(parts)

    # RESETS
    def resets(self):
        function, _ = self.core_reset
        core = self.worst("core_reset", "func", "max", roles={"recovery"}, corners=["ss"])
        budget = self.budget(self.func, ["rst_fabric_n"], "fabric reset")
        recovery = self.worst("fabric_reset", "func", "max", roles={"recovery"}, corners=["ss"])
        removal = self.worst("fabric_reset", "func", "min", roles={"removal"})
        if core is None or recovery is None or removal is None:
            raise Missing("fabric reset: no recovery or removal check from rst_fabric_n in the function mode")
        rows = [
            [literal("rst_core_n"), "Asynchronous, at any time", "Through ``rh_reset_sync``, two ``clk_core`` edges",
             f"``set_max_delay`` {ns(function)} ns, no hold check. Recovery slack {slack(core[0])} ns at ss."],
            [f"{literal('rst_fabric_n')} (HRESETn)", "Synchronous to ``clk_fabric``",
             f"Synchronous to ``clk_fabric``, within {ns(budget['max'])} ns of the edge",
             f"Input delay {ns(budget['max'])} ns (max) and {ns(budget['min'])} ns (min). Recovery slack "
             f"{slack(recovery[0])} ns at ss, removal {slack3(removal[0])} ns at {removal[4]}."],
        ]
        self.values["reset_table"] = list_table(f"Resets ({self.run})", [16, 22, 28, 34],
                                                ["Port", "Assertion", "Release", "Timed in the sign-off"], rows)

    # SCAN
    def scan(self):
        chains = self.layout["chains"]
        pins = self.layout["pins"]
        for index, chain in enumerate(chains):
            if chain["problem"]:
                raise Missing(f"scan chain {index}: the trace from scan_out[{index}] {chain['problem']}")
        clocks = [chain["clocks"] for chain in chains]
        mixed = [index for index, names in enumerate(clocks) if len(names) != 1]
        spans = []
        for index, names in enumerate(clocks):
            if spans and spans[-1][2] == names:
                spans[-1][1] = index
            else:
                spans.append([index, index, names])
        phrases = []
        for first, last, names in spans:
            chains_named = f"chains {first} to {last}" if last > first else f"chain {first}"
            verb = ("are " if last > first else "is ") if not phrases else ""
            phrases.append(f"{chains_named} {verb}on {sentence_list(literal(name) for name in names)}")
        text = sentence_list(phrases)
        if mixed:
            text += f", so chain{'s' if len(mixed) > 1 else ''} {sentence_list(map(str, mixed))} mix{'' if len(mixed) > 1 else 'es'} clocks."
        else:
            text += ", so no chain mixes clocks and none needs a lockup latch."
        self.values["chain_clocks"] = text[0].upper() + text[1:]

        def pin_y(name):
            layer, box = pins[name]["shapes"][0]
            return um((box[1] + box[3]) / 2)

        rows = [[str(index), sentence_list(literal(name) for name in chain["clocks"]), number(chain["flops"], 0),
                 pin_y(f"scan_in[{index}]"), pin_y(f"scan_out[{index}]")] for index, chain in enumerate(chains)]
        self.values["chain_table"] = list_table(f"Chains ({self.run})", [12, 22, 14, 26, 26],
                                                ["Chain", "Clock", "Flops", "``scan_in`` pin, y (um)", "``scan_out`` pin, y (um)"], rows)
        stitched = sum(chain["flops"] for chain in chains)
        inverted = [str(index) for index, chain in enumerate(chains) if chain["inverted"]]
        registers = sum(sinks["registers"] for sinks in self.layout["sinks"].values())
        if stitched == self.layout["scan_flops"] == registers:
            held = f"The chains hold all {number(stitched, 0)} flops of the block"
        else:
            held = (f"The chains hold {number(stitched, 0)} of the block's {number(self.layout['scan_flops'], 0)} scan "
                    f"flops and {number(registers, 0)} flops in all")
        self.values["chain_total"] = held + (", and none inverts." if not inverted else
                                             f", and chain{'s' if len(inverted) > 1 else ''} {sentence_list(inverted)} invert{'' if len(inverted) > 1 else 's'}.")

        periods = set(self.shift.periods().values())
        if len(periods) != 1:
            raise Missing(f"shift period: {shown(self.shift.path)} gives the clocks different periods")
        period = periods.pop()
        self.values["shift_period"] = short(period)
        self.values["shift_mhz"] = mhz(period)
        scan_ports = [name for name in pins if name.startswith(("scan_in", "scan_out"))]
        budgets = {self.budget(self.shift, [name], name)["max"] for name in scan_ports}
        if len(budgets) != 1:
            raise Missing(f"scan budget: the scan ports have {len(budgets)} different budgets in {shown(self.shift.path)}")
        self.values["scan_budget"] = short(budgets.pop())
        longest = max(chain["flops"] for chain in chains)
        text = (f"A full load or unload takes {longest} shift cycles ({number(longest * period / 1000, 2)} us).")
        for index, chain in enumerate(chains):
            if chain["flops"] < longest - 1:
                text += (f" Chain {index} is loaded by the last {chain['flops']} of them and unloaded by the first "
                         f"{chain['flops']}.")
        self.values["shift_cycles"] = text

    # REVISIONS, SOFTWARE AND ESTIMATES
    def figures(self):
        report = self.signoff
        base = report if self.revision == "railhead" else self.base_report()
        cells = base.figure("synth_cells", "cells of the base revision after synthesis")
        self.values["base_cells"] = f"{number(cells, 0)} after synthesis"
        latency = report.figure("bench_event_latency_exception_cycles", "the bench's divide-behind-divide latency")
        self.values["divide_latency"] = f"{latency:.0f}"

    def base_report(self):
        other, work, folder = self.other_revision()
        database = work / RESULTS / "6_final.odb"
        if not database.is_file():
            raise Missing(f"cells of the base revision: {shown(database)} is missing")
        return Signoff(folder, database, [self.func.path, self.shift.path])

    def estimates(self):
        report = self.signoff
        corners = self.corners
        self.values["sram_derate"] = f"{100 * self.func.macro_derate():.0f}"
        power = report.figure("power_mw", "power on the workload")
        macros = report.figure("macro_power_mw", "power of the macros")
        self.values["power"] = f"{power:.1f}"
        self.values["macro_power"] = f"{macros:.1f}"
        self.values["power_corner"] = corner_word(self.power_corner())
        given = self.limits.get("power", {}).get("macro_mw", {})
        if not given:
            raise Missing(f"macro power: {self.settings['include']} gives no power.macro_mw")
        by_power = {}
        for master, milliwatts in given.items():
            found = re.search(r"_(\d+)x(\d+)_\d+$", master)
            if not found:
                raise Missing(f"macro power: cannot read the size of {master}")
            by_power.setdefault(milliwatts, []).append(f"{found[2]}x{found[1]}")
        parts = [f"{short(milliwatts)} mW for each {' and '.join(sizes)}" + (" macro" if len(sizes) > 1 or index == 0 else "")
                 for index, (milliwatts, sizes) in enumerate(sorted(by_power.items(), reverse=True))]
        self.values["macro_mw"] = " and ".join(parts)

        rows = report.capacitance_rows(corners["ss"])
        over = report.item("electrical", f"capacitance/func/{corners['ss']}", "pins over capacitance at ss")
        count = re.match(r"(\d+) pins over", over["text"])
        if not count:
            raise Missing(f"pins over capacitance at ss: cannot read the item electrical:{over['name']}")
        macros = {entry["name"] for entry in self.layout["macros"]}
        read_pins = {pin: row for pin, row in rows.items()
                     if pin.rsplit("/", 1)[0] in macros and SRAM_READ.fullmatch(pin.rsplit("/", 1)[1]) and row[2]}
        limit = self.sram_read_limit(report, corners["ss"])
        if read_pins:
            most = max(row[1] for row in read_pins.values())
            self.values["sram_loads"] = (
                f"The delay of the SRAMs' read-data pins, which are characterized up to {limit:.1f} fF and drive up "
                f"to {most:.3g} fF ({len(read_pins)} of the {count[1]} pins over capacitance at ss).")
        else:
            self.values["sram_loads"] = (
                f"The delay of the SRAMs' read-data pins, which are characterized up to {limit:.1f} fF, a load that "
                f"none of them exceeds at ss ({count[1]} pins over capacitance at ss).")

    @staticmethod
    def sram_read_limit(report, corner):
        """The least capacitance limit on the read data of the SRAM Liberty files that the sign-off timed with, in fF."""
        limits = []
        for library in report.session("func", corner)["libs"]:
            if "sram" in Path(library).name:
                found = re.search(r"bus\s*\(\s*dout0\s*\)\s*\{[^}]*?max_capacitance\s*:\s*([\d.]+)", Path(library).read_text())
                if found:
                    limits.append(float(found[1]) * 1000)
        if not limits:
            raise Missing("SRAM read loads: no Liberty of the sign-off gives the dout0 capacitance limit")
        return min(limits)

    # SOURCES
    def sources(self):
        folder = f"build/signoff/{self.revision}"
        rows = [
            ["Outline, pins, straps, macro edges, chain lengths, clock sinks",
             "``6_final.odb``, read with ``openroad -python``. The chains were traced\n"
             "with the database reader of ``scripts/scan_shift.py``."],
            ["Sign-off status, clock arrival, port-register spread, clock-pin slew, power, cell count, drop, "
             "bench latency", f"``{folder}/report.json``"],
            ["Current and strap-end currents",
             f"``{folder}/ir/``, the logs and ``VDD.current.csv`` and\n``VSS.current.csv`` (current in the outermost "
             "met5 segment of each strap)"],
            ["Port and reset slack",
             "Sessions of ``scripts/integration_notes.py``, one for each mode and\ncorner, on the database, Liberty, "
             f"parasitics and constraints that\n``{folder}/timing/MODE/CORNER/sta.tcl`` names, each\ngiving the "
             "sign-off's worst setup and hold slack and mean clock arrival"],
            ["SRAM read loads", f"``{folder}/timing/func/CORNER/max_capacitance.rpt`` and the SRAM\nLiberty that "
                                "the sign-off timed with"],
            ["Budgets, uncertainties, periods, driver and load, derates, limits",
             f"``constraints/func.sdc``, ``constraints/shift.sdc``,\n``{shown(self.config)}`` and "
             f"``{self.settings['include']}``"],
        ]
        self.values["sources_table"] = list_table("", [36, 64], ["Figures", f"Read from (run {self.run})"], rows)

    # WRITE
    def build(self):
        self.values["run"] = self.run
        try:
            self.read_inputs()
        except Missing as error:
            self.missing.append(str(error))
            return False
        self.need("outline", self.outline)
        self.need("pins", self.pins)
        self.need("pin spans", self.spans)
        straps = self.need("straps", self.power_grid)
        self.need("scan", self.scan)
        if self.signoff is None or not self.survey():
            return False

        self.need("status", self.status)
        if straps:
            self.need("strap ends", lambda: self.strap_ends(straps))
        self.need("drop", self.drop)
        self.need("timing", self.timing_sessions)
        if hasattr(self, "timing"):
            self.need("clocks", self.clocks)
            self.need("port budgets", self.budgets)
            if hasattr(self, "core_reset"):
                self.need("resets", self.resets)
        self.need("revisions", self.figures)
        self.need("estimates", self.estimates)
        self.need("sources", self.sources)
        return not self.missing

    def substituted(self, text):
        return re.sub(r"\{\{(\w+)\}\}", lambda found: self.values[found[1]], text)

    def filled(self, block):
        """A block of the template with its figures in. Paragraphs and list items that take a figure are wrapped again."""
        names = re.findall(r"\{\{(\w+)\}\}", block)
        if not names or any("\n" in self.values[name] for name in names):
            return self.substituted(block)
        lines = block.split("\n")
        if lines[0].startswith("- ") and all(re.match(r"- |  \S", line) for line in lines):
            items = re.split(r"\n(?=- )", block)
            return "\n".join(wrapped(self.substituted(item[2:].replace("\n  ", " ")), first="- ", rest="  ")
                             if "{{" in item else item for item in items)
        if any(re.match(r"\s|\.\. |[-*=#] ", line) for line in lines):
            return self.substituted(block)
        return wrapped(self.substituted(" ".join(lines)))

    def write(self):
        template = TEMPLATE.read_text()
        names = set(re.findall(r"\{\{(\w+)\}\}", template))
        absent = sorted(names - self.values.keys())
        if absent:
            raise Missing(f"no value for {', '.join(absent)}")
        text = "".join(self.filled(part) for part in re.split(r"(\n\s*\n)", template))
        text = "\n".join(line.rstrip() for line in text.splitlines()) + "\n"
        paths = sorted(set(ABSOLUTE_PATH.findall(text)))
        if paths:
            raise Missing(f"the notes would print {len(paths)} paths of this machine, among them {paths[0]}")
        header = (".. Generated by scripts/integration_notes.py from doc/integration.rst.in, for run "
                  f"{self.run}.\n   Do not edit by hand: edit the template and run make integration-notes RUN=NAME.\n\n")
        out = Path(self.options.out)
        out.write_text(header + text)
        return out


def main():
    arguments = [word for word in sys.argv[1:] if word != "--"]
    parser = argparse.ArgumentParser(prog="integration_notes.py")
    parser.add_argument("--run", help="the run's name, printed in every table title")
    parser.add_argument("--revision", choices=sorted(REVISIONS), default="railhead")
    parser.add_argument("--work", help="the revision's build folder (default build/REVISION)")
    parser.add_argument("--signoff", help="the sign-off's output folder (default build/signoff/REVISION)")
    parser.add_argument("--out", default=str(ROOT / "doc/integration.rst"))
    parser.add_argument("--database-session", help=argparse.SUPPRESS)
    parser.add_argument("--answer", help=argparse.SUPPRESS)
    options = parser.parse_args(arguments)

    if options.database_session:
        job = json.loads(Path(options.database_session).read_text())
        facts = database_facts(job["database"], Path(options.answer).parent)
        Path(options.answer).write_text(json.dumps(facts))
        return 0

    if not options.run:
        parser.error("--run NAME is needed")
    notes = Notes(options)
    if not notes.build():
        print("integration notes: nothing was written. Missing or disagreeing figures:")
        for text in notes.missing:
            print(f"  {text}")
        return 1
    try:
        out = notes.write()
    except Missing as error:
        print(f"integration notes: {error}")
        return 1
    print(f"integration notes of run {notes.run} ({notes.revision}) written to {shown(out)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
