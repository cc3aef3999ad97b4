#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
VIEW_NAMES = ["{}.gds", "{}.lef", "{}.v", "{}_ss.lib", "{}_ff.lib", "{}_ss.spef", "{}_ff.spef",
              "{}_func.sdc", "{}_shift.sdc", "{}_scan_enable.sdc"]
TOP = "mfc"
CORNERS = ["ss", "ff"]

# ABSTRACT
OUTLINE_UM = (179.28, 177.12)  # mfc; --outline gives another block's
PIN_SIDES = [
    (r"in_", "west", "M4"),
    (r"out_|scan_", "east", "M4"),
    (r"clk$|rst_n$", "south", "M5"),
]
SUPPLY_LAYER = "M9"
OBSTRUCTED_LAYERS = [f"M{index}" for index in range(1, 10)]
TOP_DIE_UM = 400.0
BLOCK_ORIGIN_UM = 100.0
# Sides that each orientation swaps. The ingress stays west and the egress
# east under both.
ORIENTATIONS = {
    "R0": {},
    "MX": {"north": "south", "south": "north"},
}

# TOP CONSTRAINTS
# Clock, uncertainty, derates, load and budgets as the functional mode gives
# them, but counted from the clock edge at the block's clk pin.
PERIOD_PS = 1000.0
SETUP_UNCERTAINTY_PS = 30.0
HOLD_UNCERTAINTY_PS = 10.0
LOAD_FF = 5.0
INPUT_BUDGETS = [("in_tdata[*] in_tuser in_tvalid", 450.0), ("out_ready", 400.0),
                 ("rst_n scan_en scan_in[*]", 500.0)]
OUTPUT_BUDGETS = [("in_tready", 450.0), ("out_data[*] out_valid", 400.0), ("scan_out[*]", 500.0)]
INPUT_GROUPS = ["in_tdata", "in_tvalid", "in_tuser", "out_ready"]
OUTPUT_GROUPS = ["out_data", "out_valid", "in_tready"]

# The model is written by the same timer from the same SPEF, so where it is
# faithful the two agree to table interpolation and rounding, well under a
# picosecond. Five picoseconds is half the hold uncertainty and a third of
# the flow's hold repair margin.
TOLERANCE_PS = 5.0

# write_timing_model leaves out the block's OCV derates and writes only the
# late clock-to-output, so those figures are held to the margins that the
# integration notes give the top instead. One arc has its own bound, with
# the reason that the notes give for it.
OCV_MARGIN_PS = {"ss": 30.0, "ff": 16.0}
EARLY_OUTPUT_MARGIN_PS = {"ss": 20.0, "ff": 10.0}
EXPLAINED = {
    ("out_valid", "clock to output, max"):
        (8.0, "a port net of about 135 um and 23 fF inside the block, which the model's load table "
              "approximates"),
}

# VIEW SDC
# Each mode's view SDC is timed on the routed block beside the same mode's
# constraints as sign-off reads them, at both corners. The top adds the
# driving cell that the integration notes give.
# The scan-enable mode is the functional constraints with scan enable free,
# which times the paths from scan_en over their multicycle path.
MODES = ["func", "shift", "scan_enable"]
# In every mode each register must be clocked. With scan enable at 1 the
# kit's Liberty of the clock gates passes no rising edge, so the sessions
# read the copies of scripts/icg_liberty.py, as the integration notes tell
# the top to (--stock-liberty reads the kit's own, to see the check fail).
SEQ_LIBERTY = [os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM",
                            f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib")
               for vt in ("LVT", "RVT", "SLVT") for corner in ("SS", "FF")]
TOP_DRIVER = "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]"
SDC_FORBIDDEN = [
    (r"\bsource\b", "sources a file"),
    (r"\benv\b|env\(", "reads the environment"),
    (r"/opt/", "names a path of the build machine"),
    (r"\b(at_mean_arrival|mean_clock_arrival)\b", "calls the sign-off procedure"),
    (r"\bset_driving_cell\b", "sets a driving cell"),
]
# Sign-off picks the register nearest the mean at each corner in a session
# of its own, and the view SDC one register for both corners, so the two
# count the budgets from arrivals that differ by a fraction of a picosecond.
# A tenth of the hold uncertainty bounds that, and the reference pin's
# midpoint against the mean.
SDC_TOLERANCE_PS = 1.0


class Report:
    def __init__(self):
        self.failures = []

    def check(self, passed, message):
        print(("ok    " if passed else "FAIL  ") + message)
        if not passed:
            self.failures.append(message)

    def note(self, message):
        print("      " + message)


# NETLIST PORTS
def read_ports(path):
    text = open(path).read()
    match = re.search(rf"\bmodule\s+{TOP}\s*\(([^;]*)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not match:
        return None
    header = [name.strip() for name in match.group(1).split(",") if name.strip()]
    ports = {}
    for direction, left, right, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            name = name.strip()
            if left:
                step = 1 if int(right) >= int(left) else -1
                bits = [f"{name}[{index}]" for index in range(int(left), int(right) + step, step)]
            else:
                bits = [name]
            ports[name] = (direction, left, right, bits)
    if sorted(header) != sorted(ports):
        return None
    return ports


def port_bits(ports):
    return {bit: direction for direction, _, _, bits in ports.values() for bit in bits}


# ABSTRACT IN A TOP DIE
def side_of(rect, box):
    sides = set()
    if rect.xMin() == box.xMin():
        sides.add("west")
    if rect.xMax() == box.xMax():
        sides.add("east")
    if rect.yMin() == box.yMin():
        sides.add("south")
    if rect.yMax() == box.yMax():
        sides.add("north")
    return sides


def covered(rects, width, height):
    xs = sorted({0, width, *[x for rect in rects for x in (rect[0], rect[2]) if 0 <= x <= width]})
    ys = sorted({0, height, *[y for rect in rects for y in (rect[1], rect[3]) if 0 <= y <= height]})
    gaps = []
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects):
                gaps.append((left, bottom, right, top))
    return gaps


def check_abstract(views, ports, report):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7")
    db = odb.dbDatabase.create()
    odb.read_lef(db, os.path.join(platform, "lef/asap7_tech_1x_201209.lef"))
    library = odb.read_lef(db, os.path.join(views, f"{TOP}.lef"))
    master = library.findMaster(TOP) if library else None
    report.check(master is not None, f"abstract: macro {TOP} read from {TOP}.lef")
    if master is None:
        return

    tech = db.getTech()
    dbu = tech.getDbUnitsPerMicron()
    width, height = master.getWidth(), master.getHeight()
    expected = tuple(round(value * dbu) for value in OUTLINE_UM)
    report.check((width, height) == expected and master.getType() == "BLOCK",
                 f"abstract: class {master.getType()}, size {width / dbu} x {height / dbu} um "
                 f"(outline {OUTLINE_UM[0]} x {OUTLINE_UM[1]} um)")

    # Pins against the netlist
    bits = port_bits(ports)
    signal_pins = {mterm.getName() for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")}
    missing = sorted(set(bits) - signal_pins)
    extra = sorted(signal_pins - set(bits))
    report.check(not missing, f"abstract: {len(bits)} netlist ports, {len(missing)} without a pin"
                 + (f" ({', '.join(missing[:8])})" if missing else ""))
    report.check(not extra, f"abstract: {len(extra)} signal pins not in the netlist"
                 + (f" ({', '.join(extra[:8])})" if extra else ""))

    # Supply pins
    for name, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
        mterm = master.findMTerm(name)
        shapes = [(box.getTechLayer().getName(), box) for mpin in mterm.getMPins()
                  for box in mpin.getGeometry()] if mterm else []
        layers = sorted({layer for layer, _ in shapes})
        widths = sorted({min(box.getDX(), box.getDY()) / dbu for _, box in shapes})
        report.check(mterm is not None and mterm.getSigType() == kind and layers == [SUPPLY_LAYER],
                     f"abstract: {name} {mterm.getSigType() if mterm else 'missing'}, {len(shapes)} shapes "
                     f"on {', '.join(layers) or 'no layer'}, widths {widths} um")

    # Obstructions over the outline
    obstructions = {}
    for box in master.getObstructions():
        layer = box.getTechLayer()
        if layer is not None:
            obstructions.setdefault(layer.getName(), []).append(
                (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for layer in OBSTRUCTED_LAYERS:
        gaps = covered(obstructions.get(layer, []), width, height)
        area = sum((g[2] - g[0]) * (g[3] - g[1]) for g in gaps) / dbu / dbu
        detail = ""
        if gaps:
            first = gaps[0]
            detail = f", first at ({first[0] / dbu}, {first[1] / dbu}) to ({first[2] / dbu}, {first[3] / dbu})"
        report.check(not gaps, f"abstract: {layer} obstruction leaves {area:.2f} um2 of the outline open{detail}")

    # Placement in a top die
    chip = odb.dbChip.create(db, tech)
    block = odb.dbBlock.create(chip, "top")
    die = round(TOP_DIE_UM * dbu)
    block.setDieArea(odb.Rect(0, 0, die, die))
    for orientation, moves in ORIENTATIONS.items():
        instance = odb.dbInst.create(block, master, f"u_{TOP}_{orientation}")
        instance.setOrient(orientation)
        instance.setLocation(round(BLOCK_ORIGIN_UM * dbu), round(BLOCK_ORIGIN_UM * dbu))
        instance.setPlacementStatus("PLACED")
        box = instance.getBBox()
        report.check((box.getDX(), box.getDY()) == expected,
                     f"{orientation}: placed at ({box.xMin() / dbu}, {box.yMin() / dbu}), "
                     f"{box.getDX() / dbu} x {box.getDY() / dbu} um")

        counts = {}
        wrong = []
        for bit in sorted(bits):
            rule = next(((side, layer) for pattern, side, layer in PIN_SIDES if re.match(pattern, bit)), None)
            iterm = instance.findITerm(bit)
            if rule is None or iterm is None:
                wrong.append(f"{bit} has no side rule or no pin")
                continue
            side = moves.get(rule[0], rule[0])
            shapes = iterm.getGeometries()
            if not shapes:
                wrong.append(f"{bit} has no shape")
            for layer, rect in shapes:
                found = side_of(rect, box)
                if found != {side} or layer.getName() != rule[1]:
                    wrong.append(f"{bit} on {layer.getName()} at {sorted(found) or 'no edge'}, "
                                 f"expected {side} on {rule[1]}")
            counts[(side, rule[1])] = counts.get((side, rule[1]), 0) + 1
        summary = ", ".join(f"{count} {side} on {layer}" for (side, layer), count in sorted(counts.items()))
        report.check(not wrong, f"{orientation}: pin sides and layers ({summary})"
                     + (f"; {len(wrong)} wrong, first: {'; '.join(wrong[:4])}" if wrong else ""))
        odb.dbInst.destroy(instance)


# TOP CONTEXT
def write_top(work, ports):
    names = list(ports)
    with open(os.path.join(work, "top.v"), "w") as stream:
        stream.write(f"module top ({', '.join(names)});\n")
        for name, (direction, left, right, _) in ports.items():
            width = f" [{left}:{right}]" if left else ""
            stream.write(f"  {direction}{width} {name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        stream.write(f"  {TOP} u_{TOP} (\n    {connections});\nendmodule\n")

    lines = [
        f"create_clock -name clk -period {PERIOD_PS} [get_ports clk]",
        "set_propagated_clock [get_clocks clk]",
        f"set_clock_uncertainty -setup {SETUP_UNCERTAINTY_PS} [get_clocks clk]",
        f"set_clock_uncertainty -hold {HOLD_UNCERTAINTY_PS} [get_clocks clk]",
        "set_timing_derate -early 0.95 -cell_delay",
        "set_timing_derate -late 1.05 -cell_delay",
        "set_timing_derate -early 0.95 -net_delay",
        "set_timing_derate -late 1.05 -net_delay",
        "set sram [get_lib_cells -quiet */fakeram7_64x256]",
        "if {[llength $sram]} {",
        "  set_timing_derate -early 0.90 -cell_delay $sram",
        "  set_timing_derate -late 1.10 -cell_delay $sram",
        "}",
        "set_case_analysis 0 [get_ports scan_en]",
        f"set_load {LOAD_FF} [all_outputs]",
    ]
    for pattern, budget in INPUT_BUDGETS:
        lines.append(f"set_input_delay -clock clk -max {budget} [get_ports {{{pattern}}}]")
        lines.append(f"set_input_delay -clock clk -min 0 [get_ports {{{pattern}}}]")
    for pattern, budget in OUTPUT_BUDGETS:
        lines.append(f"set_output_delay -clock clk -max {budget} [get_ports {{{pattern}}}]")
        lines.append(f"set_output_delay -clock clk -min 0 [get_ports {{{pattern}}}]")
    with open(os.path.join(work, "top.sdc"), "w") as stream:
        stream.write("\n".join(lines) + "\n")


def budget(bit, budgets):
    for pattern, value in budgets:
        for name in pattern.split():
            if name == bit or (name.endswith("[*]") and bit.startswith(name[:-3] + "[")):
                return value
    return None


def run_session(views, work, kind, mode, corner, timeout, liberty):
    environment = dict(os.environ)
    environment.pop("MFC_VIEW_LIBERTY_FOLDER", None)
    if liberty:
        environment["MFC_VIEW_LIBERTY_FOLDER"] = liberty
    environment = dict(environment, MFC_VIEW_TOP=TOP, MFC_VIEW_KIND=kind, MFC_VIEW_MODE=mode or "", MFC_VIEW_CORNER=corner,
                       MFC_VIEW_FOLDER=os.path.abspath(views), MFC_VIEW_WORK=work, MFC_VIEW_DRIVER=TOP_DRIVER)
    log = os.path.join(work, f"{kind}_{mode}_{corner}.log" if mode else f"{kind}_{corner}.log")
    tool = "openroad" if kind == "constraints" else "sta"
    command = [tool, "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(ROOT, "scripts/check_views.tcl")]
    with open(log, "w") as stream:
        try:
            code = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return kind, mode, corner, code, log


def read_session(log):
    figures, slacks, lines, physical = {}, {}, [], set()
    values, references, port_figures = {}, {}, {}
    done = False
    for line in open(log):
        line = line.rstrip("\n")
        words = line.split()
        try:
            if line.startswith("FIGURE "):
                figures[words[1]] = int(words[2])
            elif line.startswith("FIGURE_VALUE "):
                values[words[1]] = float(words[2])
            elif line.startswith("REFERENCE "):
                references[words[1]] = (float(words[2]), float(words[3]))
            elif line.startswith("PORT "):
                name, direction, *numbers = words[1:]
                if len(numbers) != 6:
                    raise ValueError(line)
                numbers = [None if value == "none" else float(value) for value in numbers]
                port_figures[name] = {
                    "direction": direction,
                    "setup slack": numbers[0],
                    "hold slack": numbers[1],
                    "late arrival": None if None in numbers[2:4] else max(numbers[2:4]),
                    "early arrival": None if None in numbers[4:6] else min(numbers[4:6]),
                }
            elif line.startswith("SLACK "):
                context, delay, bit, value = words[1:]
                slacks[(context, delay, bit)] = None if value == "none" else float(value)
            elif line.startswith("PHYSICAL"):
                physical = set(words[1:])
            elif line == "DONE":
                done = True
        except ValueError:
            lines.append(f"unparsed: {line}")
        if re.search(r"\b(Error|not found|black box)\b", line) or line.startswith(("FAIL", "UNRESOLVED", "UNANNOTATED")):
            lines.append(line)
    return {"done": done, "figures": figures, "slacks": slacks, "lines": lines, "physical": physical,
            "values": values, "references": references, "ports": port_figures}


def figure(kind, delay, bit, slack):
    if slack is None:
        return None
    if kind == "input":
        if delay == "max":
            return PERIOD_PS - SETUP_UNCERTAINTY_PS - budget(bit, INPUT_BUDGETS) - slack
        return 0.0 - HOLD_UNCERTAINTY_PS - slack
    if delay == "max":
        return PERIOD_PS - SETUP_UNCERTAINTY_PS - budget(bit, OUTPUT_BUDGETS) - slack
    return slack + HOLD_UNCERTAINTY_PS - 0.0


ROWS = [("input", group, delay, label) for group in INPUT_GROUPS
        for delay, label in (("max", "setup"), ("min", "hold"))] + \
       [("output", group, delay, label) for group in OUTPUT_GROUPS
        for delay, label in (("max", "clock to output, max"), ("min", "clock to output, min"))]


def compare(corner, sessions, ports, report):
    bits = port_bits(ports)
    table = []
    for kind, group, delay, label in ROWS:
        members = [bit for bit in bits if bit == group or bit.startswith(group + "[")]
        row = {"corner": corner, "group": group, "label": label}
        for context in ("ocv", "nominal"):
            values = {}
            for view in ("model", "routed"):
                slacks = sessions[view][2]
                values[view] = {bit: figure(kind, delay, bit, slacks[(context, delay, bit)])
                                if (context, delay, bit) in slacks else "missing" for bit in members}
            unparsed = [bit for bit in members if "missing" in (values["model"][bit], values["routed"][bit])]
            timed = [bit for bit in members if values["routed"][bit] is not None]
            absent = [bit for bit in timed if values["model"][bit] is None]
            spare = [bit for bit in members if values["routed"][bit] is None and values["model"][bit] is not None]
            if unparsed or not timed:
                if context == "ocv":
                    report.check(False, f"{corner} {group} {label}: {len(unparsed)} bits not reported, "
                                 f"{len(timed)} timed in the routed block")
                continue
            if context == "ocv":
                report.check(not absent and not spare,
                             f"{corner} {group} {label}: {len(timed)} of {len(members)} bits timed in the routed "
                             f"block, {len(absent)} without a model arc, {len(spare)} with an arc but no path"
                             + (f" ({', '.join((absent + spare)[:6])})" if absent or spare else ""))
            pairs = [(values["model"][bit], values["routed"][bit], bit) for bit in timed
                     if values["model"][bit] is not None]
            if not pairs:
                row[context] = None
                continue
            worst = max if label != "clock to output, min" else min
            differences = [(model - routed, bit) for model, routed, bit in pairs]
            largest = max(differences, key=lambda item: abs(item[0]))
            row[context] = {
                "model": worst(model for model, _, _ in pairs),
                "routed": worst(routed for _, routed, _ in pairs),
                "difference": largest[0],
                "bit": largest[1],
            }
        if "ocv" in row:
            table.append(row)
    return table


# VIEW SDC AGAINST THE CONSTRAINTS
def check_sdc_text(views, mode, report):
    path = os.path.join(views, f"{TOP}_{mode}.sdc")
    if not os.path.isfile(path):
        return
    found = []
    for number, line in enumerate(open(path), 1):
        command = line.split("#", 1)[0]
        for pattern, reason in SDC_FORBIDDEN:
            if re.search(pattern, command):
                found.append(f"line {number} {reason}: {line.strip()}")
    report.check(not found, f"{mode} view SDC: {len(found)} lines that need more than the views"
                 + (f" ({'; '.join(found[:3])})" if found else ""))


def difference(view, constraints):
    if view is None or constraints is None:
        return None if view is None and constraints is None else math.inf
    if math.isinf(view) or math.isinf(constraints):
        return 0.0 if view == constraints else math.inf
    return view - constraints


def compare_sdc(mode, corner, sessions, report):
    view, constraints = sessions["sdc"], sessions["constraints"]
    label = f"{mode} {corner}"
    row = {"mode": mode, "corner": corner}

    # Reference pin
    unreferenced = view["figures"].get("unreferenced_delays")
    references = view["references"]
    for kind, session in (("view SDC", view), ("constraints", constraints)):
        pins = session["figures"].get("register_clock_pins")
        unclocked = session["figures"].get("unclocked_registers")
        report.check(pins is not None and pins > 0 and unclocked == 0,
                     f"{label} {kind}: {unclocked} of {pins} registers without a rising clock edge")
    report.check(unreferenced == 0 and len(references) == 1,
                 f"{label} view SDC: {len(references)} reference pins, {unreferenced} port delays without one"
                 + (f" ({', '.join(references)})" if references else ""))
    mean = constraints["values"].get("mean_arrival")
    if len(references) == 1 and mean is not None:
        pin, (early, late) = next(iter(references.items()))
        middle = (early + late) / 2
        row.update(pin=pin, mean=mean, middle=middle)
        report.check(abs(middle - mean) <= SDC_TOLERANCE_PS,
                     f"{label}: reference pin midway between early and late arrival at {middle:.2f} ps, "
                     f"mean arrival at the registers {mean:.2f} ps (bound {SDC_TOLERANCE_PS} ps)")
    else:
        report.check(False, f"{label}: reference pin or mean arrival not reported")

    # Block figures
    for name in ("worst_setup_slack", "worst_hold_slack", "total_setup_slack", "total_hold_slack"):
        values = [session["values"].get(name) for session in (view, constraints)]
        offset = difference(*values)
        row[name] = (values[0], offset)
        shown = ["not reported" if value is None else f"{value:.2f} ps" for value in values]
        report.check(offset is not None and abs(offset) <= SDC_TOLERANCE_PS,
                     f"{label} {name.replace('_', ' ')}: view SDC {shown[0]}, constraints {shown[1]}")

    # Port figures
    names = sorted(set(view["ports"]) | set(constraints["ports"]))
    unmatched = [name for name in names if name not in view["ports"] or name not in constraints["ports"]]
    report.check(names and not unmatched, f"{label}: {len(names)} ports reported, {len(unmatched)} in one session only"
                 + (f" ({', '.join(unmatched[:6])})" if unmatched else ""))
    for quantity in ("setup slack", "hold slack", "late arrival", "early arrival"):
        largest, at, over = 0.0, None, []
        for name in names:
            if name in unmatched:
                continue
            offset = difference(view["ports"][name][quantity], constraints["ports"][name][quantity])
            if offset is None:
                continue
            if abs(offset) > abs(largest) or at is None:
                largest, at = offset, name
            if abs(offset) > SDC_TOLERANCE_PS:
                over.append(name)
        row[quantity] = (largest, at)
        report.check(at is not None and not over,
                     f"{label} port {quantity}: view SDC less constraints largest {largest:+.2f} ps at {at}, "
                     f"{len(over)} ports over {SDC_TOLERANCE_PS} ps" + (f" ({', '.join(over[:6])})" if over else ""))
    return row


def main():
    global TOP, OUTLINE_UM
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--top", default="mfc", help="cell name of the block")
    parser.add_argument("--outline", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), default=OUTLINE_UM,
                        help="die of the block in um")
    parser.add_argument("--work", default=None)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--stock-liberty", action="store_true",
                        help="read the kit's Liberty of the clock gates as it is")
    arguments = parser.parse_args()
    TOP = arguments.top
    OUTLINE_UM = tuple(arguments.outline)
    view_files = [name.format(TOP) for name in VIEW_NAMES]
    report = Report()
    views = arguments.views
    print(f"views: {os.path.abspath(views)}")

    # Files
    missing = [name for name in view_files if not os.path.isfile(os.path.join(views, name))
               or os.path.getsize(os.path.join(views, name)) == 0]
    report.check(not missing, f"views present: {len(view_files) - len(missing)} of {len(view_files)}"
                 + (f", missing or empty: {', '.join(missing)}" if missing else ""))
    if f"{TOP}.v" in missing:
        sys.exit(f"check_views: FAIL, no netlist in {views}")
    ports = read_ports(os.path.join(views, f"{TOP}.v"))
    report.check(ports is not None, f"netlist: module {TOP} and its port declarations parsed")
    if ports is None:
        sys.exit("check_views: FAIL, netlist ports not parsed")
    bits = port_bits(ports)
    report.note(f"netlist: {len(ports)} ports, {len(bits)} bits")

    # Abstract
    if f"{TOP}.lef" not in missing:
        check_abstract(views, ports, report)

    # Timing and parasitics
    work = arguments.work or tempfile.mkdtemp(prefix="check_views_")
    os.makedirs(work, exist_ok=True)
    work = os.path.abspath(work)
    write_top(work, ports)
    report.note(f"top netlist, constraints and logs in {work}")
    liberty = None
    if arguments.stock_liberty:
        report.note("clock gates: the kit's Liberty as it is")
    else:
        # This script runs in openroad -python, so the copies are written by
        # the system's Python.
        liberty = os.path.join(work, "liberty")
        written = subprocess.run(["python3", os.path.join(ROOT, "scripts/icg_liberty.py"), "--output", liberty]
                                 + SEQ_LIBERTY, capture_output=True, text=True)
        report.check(written.returncode == 0, f"clock gates' Liberty repaired for shift mode in {liberty}: "
                     f"exit {written.returncode}")
        for line in (written.stdout + written.stderr).splitlines():
            report.note(line)
    for mode in MODES:
        check_sdc_text(views, mode, report)
    needs = {"model": TOP + "_{}.lib", "routed": TOP + "_{}.spef"}
    jobs = [("constraints", mode, corner) for mode in MODES for corner in CORNERS
            if f"{TOP}_{corner}.spef" not in missing and f"{TOP}_{mode}.sdc" not in missing]
    jobs += [("sdc", mode, corner) for _, mode, corner in jobs]
    jobs += [(kind, None, corner) for corner in CORNERS for kind in needs if needs[kind].format(corner) not in missing]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda job: run_session(views, work, *job, arguments.timeout, liberty), jobs))

    sessions, mode_sessions = {}, {}
    for kind, mode, corner, code, log in results:
        session = read_session(log)
        done, figures, slacks, lines, physical = (session[key] for key in
                                                  ("done", "figures", "slacks", "lines", "physical"))
        if mode:
            mode_sessions.setdefault((mode, corner), {})[kind] = session
            kind = f"{mode} {kind}"
        else:
            sessions.setdefault(corner, {})[kind] = (done, figures, slacks)
        report.check(code == 0 and done, f"{corner} {kind} session: exit {code}, "
                     f"{'complete' if done else 'ended early'} ({log})")
        messages = [line for line in lines
                    if not any(f"module {cell} not found" in line for cell in physical)]
        for line in messages[:10]:
            report.note(line)
        report.check(not messages, f"{corner} {kind}: {len(messages)} link, read or session errors")
        unresolved = figures.get("unresolved_instances")
        report.check(unresolved == 0, f"{corner} {kind}: {unresolved} unresolved instances with connections, "
                     f"of {figures.get('leaf_instances')} leaf instances")
        count = figures.get("physical_instances")
        report.check(count == 0, f"{corner} {kind}: {count} unconnected instances without a timing view link as "
                     f"black boxes ({', '.join(sorted(physical)[:6])}{', ...' if len(physical) > 6 else ''})")
        if kind == "routed":
            unannotated = figures.get("unannotated")
            loadless = figures.get("loadless")
            partial = figures.get("partially_unannotated")
            listed = figures.get("listed")
            parsed = None not in (unannotated, loadless, partial, listed) and unannotated + loadless == listed
            report.check(parsed and unannotated == 0 and partial == 0,
                         f"{corner} parasitics: {unannotated} unannotated drivers with loads, {partial} partially "
                         f"unannotated, {loadless} drivers without any load and so without a wire")

    # View SDC table
    sdc_rows = []
    for mode in MODES:
        for corner in CORNERS:
            pair = mode_sessions.get((mode, corner), {})
            if set(pair) != {"constraints", "sdc"} or not all(session["done"] for session in pair.values()):
                report.check(False, f"{mode} {corner}: complete sessions of the constraints and the view SDC both "
                             f"needed to compare them")
                continue
            sdc_rows.append(compare_sdc(mode, corner, pair, report))
    if sdc_rows:
        print()
        print(f"{'mode':6} {'corner':6} {'mean':>7} {'pin':>7} {'setup WNS':>10} {'hold WNS':>9} "
              f"{'setup':>6} {'hold':>6} {'late':>6} {'early':>6}")
        for row in sdc_rows:
            worst = [math.nan if row[name][0] is None else row[name][0]
                     for name in ("worst_setup_slack", "worst_hold_slack")]
            print(f"{row['mode']:6} {row['corner']:6} {row.get('mean', math.nan):7.1f} {row.get('middle', math.nan):7.1f} "
                  f"{worst[0]:10.1f} {worst[1]:9.1f} "
                  + " ".join(f"{row[quantity][0]:+6.2f}" for quantity in
                             ("setup slack", "hold slack", "late arrival", "early arrival")))
        print("(ps; mean arrival from the constraints, reference pin midway between its early and late arrival, "
              "worst slacks of the view SDC, then the largest port difference, view SDC less constraints, of "
              "each slack and arrival)")
        print()

    tables = []
    for corner in CORNERS:
        if set(sessions.get(corner, {})) != {"model", "routed"}:
            report.check(False, f"{corner}: model and routed sessions both needed for the boundary figures")
            continue
        tables += compare(corner, sessions[corner], ports, report)

    # Boundary table
    if tables:
        print()
        print(f"{'corner':6} {'port':10} {'figure':22} {'model':>9} {'routed':>9} {'diff':>7} "
              f"{'diff, no derate':>15}  largest at")
        for row in tables:
            ocv, nominal = row["ocv"], row.get("nominal")
            if ocv is None:
                print(f"{row['corner']:6} {row['group']:10} {row['label']:22} {'absent':>9}")
                continue
            print(f"{row['corner']:6} {row['group']:10} {row['label']:22} {ocv['model']:9.1f} {ocv['routed']:9.1f} "
                  f"{ocv['difference']:7.1f} {nominal['difference'] if nominal else float('nan'):15.1f}  {ocv['bit']}")
        print("(figures in ps, the worst bit of each bus; diff is model minus routed, the largest over the bits)")
        print()
        for row in tables:
            corner, group, label = row["corner"], row["group"], row["label"]
            for context in ("ocv", "nominal"):
                if not row.get(context):
                    continue
                difference = row[context]["difference"]
                low, high, reason = -TOLERANCE_PS, TOLERANCE_PS, "model tolerance"
                if context == "ocv":
                    low, high, reason = -OCV_MARGIN_PS[corner], OCV_MARGIN_PS[corner], "no OCV in the model"
                elif label == "clock to output, min":
                    high, reason = EARLY_OUTPUT_MARGIN_PS[corner], "late clock-to-output only in the model"
                elif (group, label) in EXPLAINED:
                    bound, reason = EXPLAINED[(group, label)]
                    low, high = -bound, bound
                report.check(low <= difference <= high,
                             f"{corner} {group} {label}, {'with' if context == 'ocv' else 'without'} derates: "
                             f"model and routed block differ by {difference:+.1f} ps at {row[context]['bit']} "
                             f"(bound {low:+.1f} to {high:+.1f} ps, {reason})")

    print()
    if report.failures:
        print(f"check_views: FAIL, {len(report.failures)} failed")
        sys.exit(1)
    print("check_views: PASS")


if __name__ == "__main__":
    main()
