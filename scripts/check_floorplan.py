#!/usr/bin/env python3

import argparse
import re
import sys

import odb

UTILIZATION_TOLERANCE = 1.0  # percentage points, at the floorplan
ASPECT_LIMIT = 1.3
CHANNEL_TOLERANCE_UM = 1.0

# Macro, core edge, side that its pins face.
MACROS = {
    "u_fp_even": ("north", "east"),
    "u_sp_lo_even": ("north", "east"),
    "u_sp_lo_odd": ("north", "west"),
    "u_fp_odd": ("south", "east"),
    "u_sp_hi_even": ("south", "east"),
    "u_sp_hi_odd": ("south", "west"),
}
FACING = {"R0": "west", "MX": "west", "MY": "east", "R180": "east"}
PAIRS = [("u_sp_lo_even", "u_sp_lo_odd"), ("u_sp_hi_even", "u_sp_hi_odd")]

PIN_SIDES = [
    (r"in_", "west"),
    (r"out_", "east"),
    (r"scan_", "east"),
    (r"clk$", "south"),
    (r"rst_n$", "south"),
]

CHAIN_COUNT = 8


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, message):
        print(("ok    " if passed else "FAIL  ") + message)
        if not passed:
            self.failures += 1


def read_settings(path):
    # An included file is read where it is included, so that later lines win as in make
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$")
    include = re.compile(r"^\s*include\s+(\S+)\s*$")
    with open(path) as stream:
        for line in stream:
            line = line.split("#", 1)[0]
            included = include.match(line)
            if included:
                settings.update(read_settings(included.group(1)))
                continue
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load_block(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        sys.exit(f"check_floorplan: cannot read {path}")
    return db, db.getChip().getBlock()


def find_macro(block, name):
    pattern = re.compile(r"(^|[/.])" + name + r"([/.]|$)")
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and pattern.search(inst.getName()):
            return inst
    return None


def is_buffer(master):
    if master.isBlock() or master.isSequential():
        return False
    directions = [m.getIoType() for m in master.getMTerms() if m.getSigType() == "SIGNAL"]
    return sorted(directions) == ["INPUT", "OUTPUT"]


def through_buffers(net):
    """Input pins and ports reached from net through buffers and inverters."""
    pins, ports, seen, pending = [], [], set(), [net]
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        ports.extend(b for b in net.getBTerms() if b.getIoType() == "OUTPUT")
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst.getMaster()):
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        pending.append(output.getNet())
            else:
                pins.append(iterm)
    return pins, ports, seen


def check_utilization(report, block, settings):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += area
        else:
            cells += area
    target = float(settings["MFC_UTILIZATION"])
    utilization = 100.0 * (cells + macros) / core_area
    report.check(
        abs(utilization - target) <= UTILIZATION_TOLERANCE,
        f"utilization at floorplan {utilization:.2f}% (cells {cells:.0f} um2, macros {macros:.0f} um2, "
        f"core {core_area:.0f} um2), target {target:.0f} +- {UTILIZATION_TOLERANCE}",
    )
    aspect = max(core.dx(), core.dy()) / min(core.dx(), core.dy())
    report.check(
        aspect <= ASPECT_LIMIT,
        f"core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um, aspect {aspect:.3f}, limit {ASPECT_LIMIT}",
    )


def check_macros(report, block, settings):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    halo = round(float(settings["MFC_MACRO_HALO"]) * dbu)
    hard_blockages = [b.getBBox() for b in block.getBlockages() if not b.isSoft()]
    found = {}
    for name, (edge, facing) in MACROS.items():
        inst = find_macro(block, name)
        if inst is None:
            report.check(False, f"{name}: no such macro")
            continue
        found[name] = inst
        box = inst.getBBox()
        flush = box.yMax() == core.yMax() if edge == "north" else box.yMin() == core.yMin()
        report.check(flush, f"{name}: flush with the {edge} core edge")
        orient = inst.getOrient()
        report.check(
            FACING.get(orient) == facing,
            f"{name}: orientation {orient}, pins face {FACING.get(orient)}, plan {facing}",
        )
        if name.startswith("u_fp_"):
            report.check(box.xMin() == core.xMin(), f"{name}: flush with the west core edge")
        keep_out = (
            max(box.xMin() - halo, core.xMin()),
            max(box.yMin() - halo, core.yMin()),
            min(box.xMax() + halo, core.xMax()),
            min(box.yMax() + halo, core.yMax()),
        )
        covered = any(
            b.xMin() <= keep_out[0] and b.yMin() <= keep_out[1] and b.xMax() >= keep_out[2] and b.yMax() >= keep_out[3]
            for b in hard_blockages
        )
        report.check(covered, f"{name}: keep-out of {halo / dbu:.2f} um")
    width = float(settings["MFC_CHANNEL_WIDTH"])
    for west, east in PAIRS:
        if west in found and east in found:
            channel = (found[east].getBBox().xMin() - found[west].getBBox().xMax()) / dbu
            report.check(
                abs(channel - width) <= CHANNEL_TOLERANCE_UM,
                f"{west} and {east}: channel {channel:.2f} um, plan {width:.0f}",
            )
    return found


def check_pins(report, block, macros):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    wrong = {}
    counted = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() != "SIGNAL":
            continue
        name = bterm.getName()
        side = next((s for p, s in PIN_SIDES if re.match(p, name)), None)
        if side is None:
            report.check(False, f"port {name}: no side in the plan")
            continue
        sides = set()
        for bpin in bterm.getBPins():
            if bpin.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
                continue
            for box in bpin.getBoxes():
                if box.xMin() == die.xMin():
                    sides.add("west")
                if box.xMax() == die.xMax():
                    sides.add("east")
                if box.yMin() == die.yMin():
                    sides.add("south")
                if box.yMax() == die.yMax():
                    sides.add("north")
        counted[side] = counted.get(side, 0) + 1
        if sides != {side}:
            wrong[name] = sides
        elif side == "south" and "u_fp_odd" in macros and "u_sp_hi_even" in macros:
            x = bterm.getBBox().xCenter()
            if not macros["u_fp_odd"].getBBox().xMax() < x < macros["u_sp_hi_even"].getBBox().xMin():
                wrong[name] = {f"south at x = {x / dbu:.1f} um"}
    for name, sides in sorted(wrong.items()):
        report.check(False, f"port {name}: on {', '.join(sorted(sides)) or 'no edge'}")
    report.check(
        not wrong,
        "port sides: " + ", ".join(f"{count} {side}" for side, count in sorted(counted.items())),
    )


def check_layers(report, block, settings):
    report.check(
        settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == "M7",
        f"signal routing layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, "
        "plan M2 to M7 above the M1 pins",
    )
    tech = block.getDataBase().getTech()
    top = tech.findLayer("M7").getRoutingLevel()
    high = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() == "SIGNAL":
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getRoutingLevel() > top:
                        high.add(bterm.getName())
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.getTechLayer().getRoutingLevel() > top:
                    high.add(net.getName())
    report.check(not high, f"signal shapes above M7: {len(high)}" + (f" ({sorted(high)[:5]})" if high else ""))


def check_scan(report, block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    enable_port = block.findBTerm("scan_en")
    _, _, enable_nets = through_buffers(enable_port.getNet()) if enable_port else ([], [], set())
    loose = [f.getName() for f in flops if f.findITerm("SE").getNet() is None
             or f.findITerm("SE").getNet().getId() not in enable_nets]
    report.check(not loose, f"scan enable reaches {len(flops) - len(loose)} of {len(flops)} scan flip-flops")

    lengths = []
    chained = set()
    for chain in range(CHAIN_COUNT):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        length = 0
        ended = False
        while net is not None:
            pins, ports, _ = through_buffers(net)
            scan_inputs = [p for p in pins if p.getMTerm().getName() == "SI" and p.getInst().getMaster().getName().startswith("SDFH")]
            outputs = [p.getName() for p in ports]
            if f"scan_out[{chain}]" in outputs and not scan_inputs:
                ended = True
                break
            if len(scan_inputs) != 1:
                break
            inst = scan_inputs[0].getInst()
            if inst.getId() in chained:
                break
            chained.add(inst.getId())
            length += 1
            net = inst.findITerm("QN").getNet()
        report.check(ended and length > 0, f"scan chain {chain}: {length} flip-flops, "
                     + ("from scan_in to scan_out" if ended else "does not reach its scan_out"))
        lengths.append(length)
    report.check(len(chained) == len(flops), f"{len(chained)} of {len(flops)} scan flip-flops on a chain")
    report.check(max(lengths) - min(lengths) <= 1, f"chains balanced within one flip-flop ({min(lengths)} to {max(lengths)})")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of mfc, run under openroad -python.")
    parser.add_argument("--floorplan", required=True, help="database after the floorplan step")
    parser.add_argument("--placed", required=True, help="database after global placement")
    parser.add_argument("--config", required=True, help="the flow settings")
    args = parser.parse_args()

    settings = read_settings(args.config)
    report = Report()

    _, floorplan = load_block(args.floorplan)
    check_utilization(report, floorplan, settings)

    _, placed = load_block(args.placed)
    macros = check_macros(report, placed, settings)
    check_pins(report, placed, macros)
    check_layers(report, placed, settings)
    check_scan(report, placed)

    print(f"check_floorplan: {report.failures} failed")
    sys.exit(1 if report.failures else 0)


main()
