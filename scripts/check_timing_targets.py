#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ["ss", "ff"]
SKEW_LIMIT_PS = 80.0
SLVT_LIMIT_PCT = 35.0
HOLD_AREA_LIMIT_PCT = 8.0
SRAM_COUNT = 6

PER_CORNER = [
    "clock_tree_buffers", "skew_flop_sinks", "skew_sram_sinks", "skew_unclocked_sinks", "skew_ps",
    "ready_copies", "broadcast_bits", "broadcast_registers", "broadcast_bits_not_registered",
    "group_setup_endpoints", "group_setup_unconstrained", "group_setup_slack_ps",
    "group_hold_endpoints", "group_hold_unconstrained", "group_hold_slack_ps",
]
SLOW_ONLY = ["cells", "slvt_cells", "cell_area_um2", "hold_buffers", "hold_buffer_area_um2", "hold_matches_not_buffers"]


def run_corners(arguments, work):
    environment = dict(os.environ)
    # Functional mode holds scan_en low only when the flow's switch is absent.
    environment.pop("MFC_SCAN_ENABLE_FREE", None)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    environment.setdefault("PLATFORM_DIR", os.path.join(environment["FLOW_HOME"], "platforms/asap7"))
    environment.update({
        "MFC_TIMING_DATABASE": os.path.abspath(arguments.database),
        "MFC_TIMING_SDC": os.path.abspath(arguments.sdc),
        "MFC_TIMING_LAYER_RC": os.path.abspath(arguments.layer_rc),
        "MFC_TIMING_HOLD_PATTERN": arguments.hold_pattern,
        "MFC_TIMING_WORK": work,
    })

    sessions = {}
    for corner in CORNERS:
        corner_environment = dict(environment, MFC_TIMING_CORNER=corner)
        spef = getattr(arguments, f"spef_{corner}")
        if spef:
            corner_environment["MFC_TIMING_SPEF"] = os.path.abspath(spef)
        log = open(os.path.join(work, f"{corner}.log"), "w")
        command = ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit",
                   os.path.join(ROOT, "scripts/check_timing_targets.tcl")]
        sessions[corner] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT,
                                             env=corner_environment), log)

    problems = []
    for corner, (process, log) in sessions.items():
        try:
            code = process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            code = "timeout"
        log.close()
        if code != 0:
            problems.append(f"{corner} session ended with {code}, see {work}/{corner}.log")
    return problems


def read_figures(work):
    figures = {corner: {} for corner in CORNERS}
    notes = []
    done = set()
    for corner in CORNERS:
        path = os.path.join(work, f"{corner}.log")
        if not os.path.isfile(path):
            continue
        with open(path) as handle:
            for line in handle:
                match = re.match(r"FIGURE (\w+) (\w+) (\S+)$", line.strip())
                if match and match.group(1) == corner:
                    try:
                        figures[corner][match.group(2)] = float(match.group(3))
                    except ValueError:
                        notes.append(f"{corner}: unparsed figure line: {line.strip()}")
                elif line.startswith("NOTE "):
                    notes.append(line.strip()[len("NOTE "):])
                elif line.startswith("ERROR "):
                    notes.append(f"{corner}: {line.strip()}")
                elif line.strip() == f"DONE {corner}":
                    done.add(corner)
    return figures, notes, done


def judge(figures, done, ready_copies):
    problems = []
    for corner in CORNERS:
        if corner not in done:
            problems.append(f"{corner}: the session did not finish")
        required = PER_CORNER + (SLOW_ONLY if corner == "ss" else [])
        for name in required:
            if name not in figures[corner]:
                problems.append(f"{corner}: {name} missing")

    def check(corner, name, passes, text):
        if name in figures[corner] and not passes(figures[corner][name]):
            problems.append(f"{corner}: {text}")

    for corner in CORNERS:
        found = figures[corner]
        check(corner, "clock_tree_buffers", lambda value: value > 0, "no clock tree in the database")
        check(corner, "skew_sram_sinks", lambda value: value == SRAM_COUNT,
              f"{found.get('skew_sram_sinks')} SRAM clock pins, expected {SRAM_COUNT}")
        check(corner, "skew_unclocked_sinks", lambda value: value == 0,
              f"{found.get('skew_unclocked_sinks')} sinks without a clock arrival")
        check(corner, "skew_ps", lambda value: value <= SKEW_LIMIT_PS,
              f"skew {found.get('skew_ps')} ps over {SKEW_LIMIT_PS:.0f} ps")
        check(corner, "ready_copies", lambda value: value == ready_copies,
              f"{found.get('ready_copies')} out_ready copy registers, expected {ready_copies}")
        check(corner, "broadcast_registers", lambda value: value > 0, "no broadcast register found")
        check(corner, "broadcast_bits_not_registered", lambda value: value == 0,
              f"{found.get('broadcast_bits_not_registered')} broadcast bits not driven by a register")
        for side in ("setup", "hold"):
            check(corner, f"group_{side}_endpoints", lambda value: value > 0, f"no {side} endpoint in the group")
            check(corner, f"group_{side}_unconstrained", lambda value: value == 0,
                  f"{found.get(f'group_{side}_unconstrained')} unconstrained {side} endpoints in the group")
            check(corner, f"group_{side}_slack_ps", lambda value: value >= 0,
                  f"group {side} slack {found.get(f'group_{side}_slack_ps')} ps")

    slow = figures["ss"]
    if slow.get("cells"):
        share = 100.0 * slow.get("slvt_cells", 0) / slow["cells"]
        slow["slvt_pct"] = share
        if share > SLVT_LIMIT_PCT:
            problems.append(f"SLVT {share:.1f}% of cells, over {SLVT_LIMIT_PCT:.0f}%")
    elif "cells" in slow:
        problems.append("no cells counted")
    if slow.get("cell_area_um2") and "hold_buffer_area_um2" in slow:
        share = 100.0 * slow["hold_buffer_area_um2"] / slow["cell_area_um2"]
        slow["hold_buffer_area_pct"] = share
        if share >= HOLD_AREA_LIMIT_PCT:
            problems.append(f"hold buffers {share:.2f}% of cell area, not under {HOLD_AREA_LIMIT_PCT:.0f}%")
    # A routed block always needs some, so none found means the naming has changed.
    check("ss", "hold_buffers", lambda value: value > 0, "no hold buffer matches the naming pattern")
    check("ss", "hold_matches_not_buffers", lambda value: value == 0,
          "instances matching the hold pattern that are not buffers")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="placed, clock tree or routed OpenROAD database of mfc")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints/mfc_func.sdc"))
    parser.add_argument("--layer-rc", default=os.path.join(ROOT, "flow/parasitics.tcl"),
                        help="layer and wire resistance and capacitance settings of the flow")
    parser.add_argument("--spef-ss", help="parasitics for the slow corner, in place of own extraction")
    parser.add_argument("--spef-ff", help="parasitics for the fast corner, in place of own extraction")
    parser.add_argument("--hold-pattern", default="hold*",
                        help="instance names of the buffers that hold repair adds (repair_timing names them hold<N>)")
    parser.add_argument("--ready-copies", type=int, default=4)
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/timing_targets"))
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    for corner in CORNERS:
        stale = os.path.join(work, f"{corner}.log")
        if os.path.exists(stale):
            os.remove(stale)

    problems = []
    for path in (arguments.database, arguments.sdc, arguments.layer_rc):
        if not os.path.isfile(path):
            problems.append(f"{path} is missing")
    if not problems:
        problems += run_corners(arguments, work)
    figures, notes, done = read_figures(work)
    problems += judge(figures, done, arguments.ready_copies)

    for corner in CORNERS:
        for name, value in sorted(figures[corner].items()):
            print(f"{corner:3s} {name:32s} {value:g}")
    for note in notes:
        print(f"note: {note}")
    for problem in problems:
        print(f"miss: {problem}")
    passed = not problems
    print(f"check_timing_targets {'PASS' if passed else 'FAIL'} {arguments.database}: "
          f"{len(problems)} misses, logs in {work}")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
