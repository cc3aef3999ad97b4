#!/usr/bin/env python3
"""Summary of a make signoff: its steps' verdicts and times, the budget's waits and step peaks, the cgroup.

Reads RELEASE/*.verdict, RELEASE/memory.log, LOCKS/steps.log and LOCKS/budget.log of one make signoff, as
written by the Makefile, scripts/memory_peak.py and scripts/flow_budget.py, and prints plain text for the
run's record. A line of those logs that it cannot read is printed as UNREAD and fails the summary.
"""

import argparse
import glob
import os
import re
import sys
import time

STEP_LINE = re.compile(r"(\S+) (\S+)\s+need\s+([\d.]+) GiB\s+peak\s+([\d.]+) GiB( OVER SHARE)?\s+wait\s+(\d+) s\s+"
                       r"held\s+(\d+) s\s+exit\s+(-?\d+)\s+(\S+)\s+(.*)")
BUDGET_LINE = re.compile(r"(\S+) (\S+)\s+(start|wait|end)\s+(.*)")
HEAVY = {"detailed-route", "hold-eco", "hold-eco-late", "hold-eco-route", "route-check", "signoff-j4", "signoff-j10",
         "drc-draw", "eco-saturation"}


def clock(seconds):
    seconds = int(seconds)
    return f"{seconds // 3600}:{seconds // 60 % 60:02d}:{seconds % 60:02d}"


def build_of(folder):
    # A copy of the reset ECO lies in its build's work folder (build/reset/src
    # of the build's tree), that of mfc in the project's own build folder.
    reset = "/reset/src" in folder
    for name in ("mfc6_1100", "mfc6", "eco"):
        if f"/{name}/src" in folder or f"/{name}/work/" in folder:
            return name + ("-reset" if reset else "")
    return "mfc-reset" if reset else "mfc"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", default="build/release")
    parser.add_argument("--locks", default="build/locks")
    parser.add_argument("--waits", type=int, default=12, help="how many of the longest waits to list")
    arguments = parser.parse_args()
    problems = 0

    # STEPS OF THE MAKE
    print("steps of the make (verdict, wall time):")
    for path in sorted(glob.glob(os.path.join(arguments.release, "*.verdict"))):
        with open(path) as stream:
            text = stream.read().strip()
        print(f"    {os.path.basename(path)[:-8]:<18} {text}")

    # CGROUP
    memory = os.path.join(arguments.release, "memory.log")
    try:
        with open(memory) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        print(f"UNREAD {memory}: {error}")
        return 1
    for line in lines:
        if line.startswith("memory_peak: started") or line.startswith("memory_peak: ended") or \
                line.startswith("memory_peak: peak") or line.startswith("memory_peak: PASS") or \
                line.startswith("memory_peak: FAIL"):
            print(line)
    traced = [line for line in lines if re.match(r"\d+:\d\d:\d\d\s+resident", line)]
    if traced:
        top = max(traced, key=lambda line: float(line.split()[2]))
        print(f"highest minute sample: {' '.join(top.split()[:3])} GiB")

    # BUDGET STEPS
    path = os.path.join(arguments.locks, "steps.log")
    steps = []
    with open(path) as stream:
        for line in stream:
            match = STEP_LINE.match(line.rstrip("\n"))
            if not match:
                print(f"UNREAD {path}: {line.rstrip()}")
                problems += 1
                continue
            stamp, step, need, peak, over, wait, held, status, folder, command = match.groups()
            steps.append({"end": stamp, "step": step, "need": float(need), "peak": float(peak), "over": bool(over),
                          "wait": int(wait), "held": int(held), "exit": int(status), "build": build_of(folder)})
    print(f"\nbudgeted steps: {len(steps)}, {sum(step['exit'] != 0 for step in steps)} with a non-zero exit, "
          f"{sum(step['over'] for step in steps)} over their share")
    for step in steps:
        if step["over"] or step["exit"] != 0:
            print(f"    {step['end']} {step['build']:<10} {step['step']:<16} need {step['need']:.2f} peak "
                  f"{step['peak']:.2f} GiB exit {step['exit']}")
    print("\nheavy steps (end, build, step, wait, held, peak of the process tree):")
    for step in steps:
        if step["step"] in HEAVY:
            print(f"    {step['end']} {step['build']:<10} {step['step']:<16} wait {clock(step['wait'])}  "
                  f"held {clock(step['held'])}  peak {step['peak']:6.2f} GiB  share {step['need']:6.2f} GiB")
    by_step = {}
    for step in steps:
        key = step["step"]
        by_step.setdefault(key, []).append(step)
    print("\npeak of each step kind, largest of its runs (GiB), against the table's share:")
    for key in sorted(by_step, key=lambda key: -max(step["peak"] for step in by_step[key])):
        runs = by_step[key]
        largest = max(runs, key=lambda step: step["peak"])
        print(f"    {key:<22} {largest['peak']:6.2f}  share {largest['need']:6.2f}  runs {len(runs):3d}  "
              f"held at most {clock(max(step['held'] for step in runs))}")
    print(f"\nlongest waits for the budget:")
    for step in sorted(steps, key=lambda step: -step["wait"])[:arguments.waits]:
        print(f"    {clock(step['wait'])}  {step['build']:<10} {step['step']:<16} (ended {step['end']})")

    # WHAT EACH WAITED FOR
    path = os.path.join(arguments.locks, "budget.log")
    with open(path) as stream:
        for line in stream:
            if not BUDGET_LINE.match(line):
                print(f"UNREAD {path}: {line.rstrip()}")
                problems += 1
    if problems:
        print(f"release_summary: FAIL, {problems} lines unread")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
