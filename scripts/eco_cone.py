#!/usr/bin/env python3
import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|ICG)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}


def parse_module(text, module):
    start = re.search(r"^module\s+" + re.escape(module) + r"\s*\(", text, re.M)
    if not start:
        sys.exit(f"eco_cone: module {module} is not in the netlist")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    cells = []
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\((.*?)\)\s*;", re.M | re.S)
    for match in pattern.finditer(body):
        master, name, connections = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("wire", "input", "output", "inout", "assign", "reg"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", connections))
        cells.append({"master": master, "name": name.lstrip("\\"), "pins": {p: n.lstrip("\\").strip() for p, n in pins.items()}})
    return cells


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default="mfc")
    parser.add_argument("--register", required=True, help="instance name of the new register")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells = parse_module(open(args.netlist).read(), args.module)
    drivers = {}
    loads = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS:
                drivers[net] = cell
            else:
                loads.setdefault(net, []).append((cell, pin))

    register = next((cell for cell in cells if cell["name"] == args.register), None)
    if register is None:
        sys.exit(f"eco_cone: register {args.register} is not in the netlist")

    # FAN-IN
    # Combinational cells back to register outputs or named nets, which the
    # routed database has too. Yosys names its own nets _N_.
    fan_in = []
    leaves = {}
    pending = [register["pins"]["D"]]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        cell = drivers.get(net)
        if cell is None:
            sys.exit(f"eco_cone: net {net} of the cone has no driver")
        if SEQUENTIAL.match(cell["master"]):
            pin = next(p for p, n in cell["pins"].items() if n == net)
            leaves[net] = ("register", cell["name"], pin)
            continue
        if not re.fullmatch(r"_\d+_", net) and net != register["pins"]["D"]:
            leaves[net] = ("net", net, "")
            continue
        fan_in.append(cell)
        for pin, input_net in cell["pins"].items():
            if pin not in OUTPUT_PINS:
                pending.append(input_net)

    # FAN-OUT
    # From the register's output through combinational cells to output ports.
    fan_out = []
    pending = [net for pin, net in register["pins"].items() if pin in OUTPUT_PINS]
    ports = []
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, pin in loads.get(net, []):
            if SEQUENTIAL.match(cell["master"]):
                sys.exit(f"eco_cone: the register's output reaches register {cell['name']}")
            if cell not in fan_out:
                fan_out.append(cell)
            for output_pin, output_net in cell["pins"].items():
                if output_pin in OUTPUT_PINS:
                    pending.append(output_net)
        if net not in loads:
            ports.append(net)

    with open(args.output, "w") as out:
        out.write(f"# Written by scripts/eco_cone.py from {args.netlist}\n")
        out.write(f"set eco_register [list {tcl_word(register['name'])} {register['master']} "
                  f"[list {' '.join(p + ' ' + tcl_word(n) for p, n in register['pins'].items())}]]\n")
        for kind, group in (("fan_in", fan_in), ("fan_out", fan_out)):
            out.write(f"set eco_{kind} {{}}\n")
            for cell in group:
                pins = " ".join(p + " " + tcl_word(n) for p, n in cell["pins"].items())
                out.write(f"lappend eco_{kind} [list {tcl_word(cell['name'])} {cell['master']} [list {pins}]]\n")
        out.write("set eco_leaves {}\n")
        for net, (kind, source, pin) in sorted(leaves.items()):
            out.write(f"lappend eco_leaves [list {tcl_word(net)} {kind} {tcl_word(source)} {tcl_word(pin)}]\n")
        out.write(f"set eco_ports [list {' '.join(tcl_word(p) for p in ports)}]\n")
    print(f"eco_cone: {args.register}: {len(fan_in)} cells in the fan-in, {len(fan_out)} in the fan-out, "
          f"{len(leaves)} leaf nets, ports {', '.join(ports)}")


if __name__ == "__main__":
    main()
