#!/usr/bin/env python3
"""Writes copies of Liberty files whose clock gates pass the clock in shift mode.

In the kit's Liberty of an integrated clock gate (ICGx*), the clock-to-output
arc that carries the clock while the gate is open is a falling-only arc with
the condition (ENA) + (!ENA * SE), beside an unconditional arc with both
edges. With SE held at 1 by case analysis that condition is always true, and
OpenSTA then takes the conditional arc in place of the unconditional one, so
no rising edge passes the gate and every register behind it is left
unclocked. In each copy, a timing group of a clock gate's output pin whose
condition is true whatever ENA is, with SE at 1, loses its when and sdf_cond
lines. Every other line is kept as it is. Each written file is named as its
source, without a .gz ending.

    icg_liberty.py --output FOLDER LIBERTY...
"""
import argparse
import gzip
import itertools
import os
import re
import sys


def condition_true_in_shift(condition):
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", condition)))
    if "SE" not in names:
        return False
    expression = condition.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    others = [name for name in names if name != "SE"]
    for values in itertools.product((False, True), repeat=len(others)):
        scope = dict(zip(others, values), SE=True)
        if not eval(expression, {"__builtins__": {}}, scope):
            return False
    return True


def repair(lines):
    """Returns the kept lines and the number of timing groups changed."""
    out = []
    depth = 0
    cell = None          # (depth, name, is clock gate)
    gate_cells = set()
    pin_depth = None     # depth inside the clock gate's output pin
    timing = None        # buffered lines of a timing group of that pin
    timing_depth = None
    changed = 0
    text = "".join(lines)
    # Cells that are integrated clock gates.
    for match in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*pin\s*\(", text, re.S):
        if "clock_gating_integrated_cell" in match.group(2):
            gate_cells.add(match.group(1))
    current_pin_is_out = False
    for line in lines:
        stripped = line.strip()
        match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
        if match and depth == 1:
            cell = match.group(1)
        match = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
        if match and cell in gate_cells and depth == 2:
            pin_depth = depth
            current_pin_is_out = False
        if pin_depth is not None and "clock_gate_out_pin : true" in stripped:
            current_pin_is_out = True
        if timing is None and pin_depth is not None and re.match(r"timing\s*\(\s*\)", stripped):
            timing = []
            timing_depth = depth
        if timing is not None:
            timing.append(line)
        else:
            out.append(line)
        depth += line.count("{") - line.count("}")
        if timing is not None and depth == timing_depth:
            whens = [re.search(r'when\s*:\s*"([^"]*)"', item) for item in timing]
            whens = [item.group(1) for item in whens if item]
            if current_pin_is_out and whens and all(condition_true_in_shift(when) for when in whens):
                timing = [item for item in timing if not re.match(r"\s*(when|sdf_cond)\s*:", item)]
                changed += 1
            out.extend(timing)
            timing = None
        if pin_depth is not None and depth == pin_depth:
            pin_depth = None
    return out, changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)
    total = 0
    for path in arguments.liberty:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            lines = stream.readlines()
        out, changed = repair(lines)
        name = os.path.basename(path)
        if name.endswith(".gz"):
            name = name[:-3]
        with open(os.path.join(arguments.output, name), "w") as stream:
            stream.writelines(out)
        print(f"icg_liberty: {name}: {changed} clock gate arcs made unconditional")
        total += changed
    if total == 0:
        sys.exit("icg_liberty: no clock gate arc changed")


if __name__ == "__main__":
    main()
