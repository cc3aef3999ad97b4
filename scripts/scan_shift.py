#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from reset_xcheck import (ROOT, SRAM_MODEL, CheckError, cell_models, finish,  # noqa: E402
                          parse_modules, prepare_netlist, run)

CHAINS = 8
WINDOW = 128


def netlist_from_database(database, work):
    if not os.path.isfile(database):
        raise CheckError(f"database {database} is missing")
    netlist = os.path.join(work, "database.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {database}\n")
        handle.write(f"write_verilog {netlist}\n")
    code, _ = run(["openroad", "-no_init", "-no_splash", "-exit", script],
                  os.path.join(work, "write_netlist.log"), 600)
    if code != 0 or not os.path.isfile(netlist):
        raise CheckError(f"openroad could not write the netlist of {database}, see {work}/write_netlist.log")
    return netlist


def count_flops(netlist, top):
    # Each instance of a submodule counts
    modules = parse_modules(netlist)
    counts = {}

    def walk(module, copies):
        for master, _ in modules.get(module, []):
            if master in modules:
                walk(master, copies)
            elif master.endswith("_delayed"):
                cell = master[:-len("_delayed")]
                counts[cell] = counts.get(cell, 0) + copies

    walk(top, 1)
    return counts


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="netlist of the block with its scan chains stitched")
    source.add_argument("--database", help="OpenROAD database of the block with its scan chains stitched")
    parser.add_argument("--top", default="mfc", help="module name of the block")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/scan_shift"))
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    work = arguments.work
    os.makedirs(work, exist_ok=True)
    testbench = os.path.join(ROOT, "tests/scan/mfc_scan_tb.sv")
    named = arguments.netlist or arguments.database

    try:
        netlist = arguments.netlist or netlist_from_database(arguments.database, work)
        netlist, wrappers, _ = prepare_netlist(netlist, work)
        flops = count_flops(netlist, arguments.top)
        total = sum(flops.values())
        if total == 0:
            raise CheckError(f"{named} has no flip-flops")
        unscanned = {cell: count for cell, count in flops.items() if not cell.startswith("SDF")}

        image = os.path.join(work, "scan.vvp")
        command = ["iverilog", "-g2012", "-o", image, "-s", "mfc_scan_tb"]
        command += [netlist, wrappers] + cell_models() + [SRAM_MODEL, testbench]
        code, output = run(command, os.path.join(work, "compile.log"), arguments.timeout)
        if code != 0:
            print("\n".join(output.splitlines()[-20:]))
            raise CheckError(f"Icarus could not build the scan simulation, see {work}/compile.log")

        # No chain can be longer than all flip-flops together.
        command = ["vvp", "-n", image, f"+max_length={total}", f"+window={WINDOW}"]
        code, output = run(command, os.path.join(work, "run.log"), arguments.timeout)
    except CheckError as error:
        finish("scan_shift", False, str(error))

    lines = [line for line in output.splitlines() if line.startswith("SCAN")]
    print("\n".join(lines))
    lengths = {}
    for line in lines:
        match = re.match(r"SCAN chain (\d+) length (-?\d+) compared (\d+)", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))

    problems = []
    if code != 0 or "SCAN PASS" not in lines:
        problems.append("shift mismatch")
    if sorted(lengths) != list(range(CHAINS)):
        problems.append(f"lengths reported for chains {sorted(lengths)}")
    chained = sum(length for length in lengths.values() if length > 0)
    if chained != total:
        problems.append(f"chains hold {chained} of {total} flip-flops")
    if unscanned:
        problems.append("flip-flops without scan: " + ", ".join(f"{count} {cell}" for cell, count in unscanned.items()))

    detail = f"{named}: lengths {[lengths.get(chain) for chain in range(CHAINS)]}, {chained} of {total} flip-flops"
    if problems:
        detail += ", " + "; ".join(problems)
    finish("scan_shift", not problems, detail)


if __name__ == "__main__":
    main()
