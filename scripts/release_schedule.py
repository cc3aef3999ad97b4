#!/usr/bin/env python3
"""Estimate of make signoff's schedule under the memory budget.

Plays the release make's lines of steps through the admission rule of
scripts/flow_budget.py (its table of shares and its may_start), with the
step times of earlier runs, and prints when each build and the make would
end, and the longest waits. The step times are minutes at ten threads, read
from the flow logs' modification times of R27 (mfc6) and R28 (mfc6_1100),
from R31's step log (release 1.0 to its detailed route) and from the record
of R25 (release 1.0 after its detailed route, release 1.1, sign-off runs, DRC
draws). It runs nothing of the flow.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flow_budget  # noqa: E402

# A line is a list of (step, minutes), ("after", MILESTONE) or ("mark", MILESTONE); the lines run side by
# side, as the make's steps and the commands within them do.
X_CHECKS = [("reset-xcheck", 0.1), ("reset-xcheck-netlist", 0.4), ("reset-xcheck-final", 0.8)]
CHECKS = X_CHECKS + [("scan-shift", 3.2), ("timing-targets", 1.0), ("place-check", 1.0), ("check-views", 3.7)]
# The two corner sessions run side by side, then the two mode sessions (R28: 1.1 to 1.3 minutes each).
VIEWS = [("views", 1.3), ("view-sdc", 1.3)]
# Sign-off runs at four jobs: release 1.0 and 1.1 took 2,099 s and 1,974 s in R25 on four pinned cores;
# the 2.x runs are taken as R32's run of the speed grade at four jobs on four cores, 2,026 s.
SIGNOFF_J4 = 33.8

MFC_BUILD = [("synth", 2.2), ("floorplan", 0.8), ("place", 4.5), ("cts", 3.2), ("global-route", 3.7),
             ("detailed-route", 25.0), ("final-report", 4.0), ("clock-vt", 1.0), ("extract", 0.5),
             ("hold-eco-route", 23.0), ("extract", 0.5), ("setup-vt", 1.0), ("gds", 0.5),
             # 1.1 ECO (R25: 9 minutes)
             ("synth", 2.0), ("extract", 0.5), ("eco-cone", 0.2), ("eco-saturation", 3.0), ("wire-diff", 0.5),
             ("extract", 0.5), ("eco-hold-check", 1.0), ("gds", 0.5)] + VIEWS
MFC6_1100_BUILD = [("synth", 3.0), ("floorplan", 0.9), ("place", 6.6), ("cts", 4.3), ("global-route", 5.5),
                   ("detailed-route", 28.5), ("final-report", 4.6), ("clock-vt", 1.3), ("extract", 0.5),
                   ("hold-eco", 9.7), ("route-check", 2.5), ("route-repair", 0.8), ("route-check", 2.65),
                   ("wire-diff", 0.3), ("extract", 0.45), ("hold-eco-late", 2.9), ("route-check", 2.5),
                   ("wire-diff", 0.3), ("extract", 0.4), ("hold-eco-late", 2.0), ("route-check", 2.3),
                   ("wire-diff", 0.3), ("extract", 1.4), ("setup-vt", 1.2), ("gds", 1.2)]
MFC6_BUILD = [("synth", 3.0), ("floorplan", 0.9), ("place", 6.6), ("cts", 4.3), ("global-route", 4.7),
              ("detailed-route", 28.1), ("final-report", 3.6), ("clock-vt", 0.6), ("extract", 0.5),
              ("hold-eco", 12.9), ("route-check", 2.7), ("route-repair", 0.75), ("route-check", 2.5),
              ("wire-diff", 0.3), ("extract", 0.4), ("hold-eco-late", 2.5), ("route-check", 2.4),
              ("wire-diff", 0.3), ("extract", 0.4), ("hold-eco-late", 1.8), ("route-check", 2.7),
              ("wire-diff", 0.3), ("extract", 0.8), ("setup-vt", 1.2), ("gds", 0.6)]


def lines(priority):
    """The make's lines with the priorities of the Makefile: {"mfc": N, "mfc6": N, "mfc6_1100": N, "drc": N}."""
    result = {
        # Release 1.0 to its detailed route: R31; after it: R25's step times.
        "mfc": (priority["mfc"], MFC_BUILD + [("mark", "mfc-final")]),
        "mfc-signoff": (priority["mfc"], [("after", "mfc-final"), ("signoff-j4", 35.0), ("mark", "mfc")]),
        "mfc-checks": (priority["mfc"], [("after", "mfc-final")] + CHECKS + [("mark", "mfc-checks")]),
        "eco": (priority["mfc"], [("after", "mfc-final"), ("signoff-j4", 33.0)] + X_CHECKS +
                [("scan-shift", 2.5), ("timing-targets", 1.0), ("mark", "eco")]),
        # R28's logs, R27's logs.
        "mfc6_1100": (priority["mfc6_1100"], MFC6_1100_BUILD + [("mark", "mfc6_1100-final"), ("after", "mfc6-final")]
                      + VIEWS + [("mark", "mfc6_1100-views")]),
        "mfc6_1100-signoff": (priority["mfc6_1100"], [("after", "mfc6_1100-views"), ("signoff-j4", SIGNOFF_J4),
                                                      ("mark", "mfc6_1100")]),
        "mfc6_1100-checks": (priority["mfc6_1100"], [("after", "mfc6_1100-views")] + CHECKS +
                             [("mark", "mfc6_1100-checks")]),
        "mfc6": (priority["mfc6"], MFC6_BUILD + [("mark", "mfc6-final")] + VIEWS + [("mark", "mfc6-views")]),
        "mfc6-signoff": (priority["mfc6"], [("after", "mfc6-views"), ("signoff-j4", SIGNOFF_J4), ("mark", "mfc6")]),
        "mfc6-checks": (priority["mfc6"], [("after", "mfc6-views")] + CHECKS + [("mark", "mfc6-checks")]),
    }
    # Three DRC draws of R25 (3,047 to 3,161 s), after both 2.x final stages.
    for seed in (1, 2, 3):
        result[f"drc{seed}"] = (priority["drc"], [("after", "mfc6_1100-final"), ("after", "mfc6-final"),
                                                  ("drc-draw", 53.0), ("mark", f"drc{seed}")])
    result["compare"] = (9, [("after", "eco"), ("after", "mfc"), ("after", "mfc6"), ("after", "mfc6_1100"),
                             ("compare", 2.0), ("mark", "compare")])
    return result


def simulate(total, lines):
    now = 0.0
    position = {name: 0 for name in lines}
    running = {}  # name -> (entry, end)
    waiting = {}  # name -> entry
    marks, waits = {}, []
    serial = 0
    while True:
        # Milestones and dependencies.
        progressed = True
        while progressed:
            progressed = False
            for name, (priority, steps) in lines.items():
                if name in running or name in waiting or position[name] >= len(steps):
                    continue
                kind, value = steps[position[name]]
                if kind == "mark":
                    marks[value] = now
                    position[name] += 1
                    progressed = True
                elif kind == "after":
                    if value in marks:
                        position[name] += 1
                        progressed = True
                elif kind == "compare":
                    running[name] = ({"id": name, "need": 0.0}, now + value)
                else:
                    need, minutes = flow_budget.share(kind, total)
                    serial += 1
                    waiting[name] = {"id": f"{name}", "pid": 0, "step": kind, "need": need, "minutes": minutes,
                                     "priority": priority, "since": now * 60 + serial * 1e-6, "start": 0.0,
                                     "state": "wait", "line": name}
        # Admission, as flow_budget.py decides it.
        admitted = True
        while admitted:
            admitted = False
            entries = [dict(entry, state="run", start=entry.get("start", 0.0)) for entry, _ in running.values()
                       if entry.get("step")] + list(waiting.values())
            for name in sorted(waiting, key=lambda n: (waiting[n]["priority"], waiting[n]["since"])):
                if flow_budget.may_start(entries, name, now * 60, total):
                    entry = waiting.pop(name)
                    kind, minutes = lines[name][1][position[name]]
                    entry["start"] = now * 60
                    waited = now - entry["since"] / 60
                    if waited > 0.5:
                        waits.append((waited, name, kind, entry["since"] / 60))
                    running[name] = (entry, now + minutes)
                    admitted = True
                    break
        if not running:
            break
        name = min(running, key=lambda n: running[n][1])
        now = running[name][1]
        del running[name]
        position[name] += 1
    return now, marks, waits, [name for name in lines if position[name] < len(lines[name][1])]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--budget", type=float, default=flow_budget.BUDGET)
    parser.add_argument("--priority", default="mfc=2,mfc6_1100=1,mfc6=3,drc=4",
                        help="priorities of the builds, as in the Makefile")
    parser.add_argument("--orders", action="store_true", help="try the six orders of the three builds")
    arguments = parser.parse_args()
    priority = dict((key, int(value)) for key, value in (item.split("=") for item in arguments.priority.split(",")))
    if arguments.orders:
        import itertools
        for order in itertools.permutations(["mfc", "mfc6_1100", "mfc6"]):
            trial = dict(priority, **{name: rank + 1 for rank, name in enumerate(order)})
            end, _, _, stuck = simulate(arguments.budget, lines(trial))
            print(f"    order {' '.join(order):<22} make ends at {end:6.1f} min{' (lines stuck)' if stuck else ''}")
    end, marks, waits, stuck = simulate(arguments.budget, lines(priority))
    print(f"estimate at a budget of {arguments.budget:g} GiB, priorities {arguments.priority}")
    for mark in sorted(marks, key=marks.get):
        print(f"    {mark:<18} ends at {marks[mark]:6.1f} min")
    print(f"    make               ends at {end:6.1f} min ({end / 60:.2f} h)")
    print("longest waits for the budget:")
    for waited, name, step, since in sorted(waits, reverse=True)[:12]:
        print(f"    {waited:5.1f} min  {name:<18} {step:<16} from {since:6.1f} min")
    if stuck:
        print(f"FAIL: lines that never ended: {' '.join(stuck)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
