#!/usr/bin/env python3
"""Run a flow step within the memory budget of the make: flow_budget.py STEP COMMAND...

Every step of make signoff that can run beside another takes a share of a
memory budget (FLOW_BUDGET GiB, 44 by default) and waits until its share is
free. The share is the step's measured peak from the table below plus a
margin. A step that the table does not list, or whose peak was never
measured, takes the whole budget, and so does a step marked to run alone.

Without FLOW_LOCKS the step runs at once, outside any budget. Inside a step
that holds a share (FLOW_BUDGET_HELD in its environment), a step runs at
once within that share.
"""

import fcntl
import json
import os
import signal
import subprocess
import sys
import threading
import time

GIB = 2 ** 30
BUDGET = 44.0
# A share is the peak times MARGIN_FACTOR plus MARGIN_GIB.
MARGIN_FACTOR = 1.05
MARGIN_GIB = 0.25
POLL_SECONDS = 2.0

# STEPS
# step: (peak resident GiB or None if never measured, minutes, alone, where it was measured)
# The peak is that of the step's whole process tree, resident anonymous and
# shared memory, the figure that scripts/memory_peak.py sums over the make.
# Where builds differ, the largest build's figure stands. The minutes are the
# longest step time seen; they only order which waiting step may pass
# another, so an estimate that runs over delays the waiting step, never
# exceeds the budget.
STEPS = {
    # Light steps, measured by the flow's own time wrapper (Peak memory) in
    # the logs of R28 (build/mfc6_1100/work/orfs/logs/asap7/mfc6/1100).
    "synth": (0.86, 4, False, "R28 1_synth.log 897,984 KB, 1_2_yosys.log 2:29 min"),
    "floorplan": (1.01, 2, False, "R28 2_1_floorplan.log 1,051,004 KB"),
    "place": (1.74, 8, False, "R28 3_3_place_gp.log 1,823,116 KB, 5:50 min"),
    "cts": (1.76, 6, False, "R28 4_1_cts.log 1,847,600 KB, 3_4 to 4_1 4.6 min"),
    "global-route": (2.57, 7, False, "R28 5_1_grt.log 2,691,116 KB, 5:33 min"),
    # Detailed route of the flow: R28 5_2_route.log 26,995,140 KB in 28.5 min;
    # release 1.0 21.5 GB and mfc6 26.5 GB in R25.
    "detailed-route": (25.74, 40, False, "R28 5_2_route.log 26,995,140 KB, 28:29 min"),
    "final-report": (2.79, 5, False, "R28 6_report.log 2,928,956 KB, 3:39 min"),
    "gds": (0.73, 3, False, "R28 6_1_merge.log 763,824 KB"),
    # Sessions on R28's routed build of mfc6_1100, each in a memory cgroup of
    # its own (scripts/memory_peak.py, run R32, logs build/measure/NAME.mem).
    "route-check": (37.26, 3, True, "R32 route_check.mem, 170 s"),
    "signoff-j10": (21.34, 20, False, "R32 signoff_release.mem, signoff run --release -j 10, 999 s"),
    "signoff-j4": (15.26, 35, False, "R32 signoff_release_j4.mem, signoff run --release -j 4 on four cores, 2,026 s"),
    "check-views": (4.47, 4, False, "R32 check_views.mem, 222 s"),
    "scan-shift": (1.41, 4, False, "R32 scan_shift.mem, 231 s"),
    "timing-targets": (3.03, 2, False, "R32 timing_targets.mem, 62 s"),
    "reset-xcheck-final": (1.21, 1, False, "R32 reset_xcheck_final.mem, 35 s"),
    # The whole placement check, five sessions at once, for each session.
    "place-check": (3.91, 2, False, "R32 place_check.mem, 65 s"),
    "extract": (0.37, 2, False, "R32 extract.mem, 26 s"),
    "hold-eco": (21.41, 14, False, "R32 hold_eco.mem, pass 1 of mfc6_1100, 680 s"),
    "route-repair": (4.12, 2, False, "R32 route_repair.mem, 60 s"),
    # A routing session's peak is the router's own last peak line: in R32's
    # hold ECO pass it read 21,988.7 MB against 21.41 GiB over the process
    # tree. Release 1.0's hold ECO routes every wire again, and the 1.1 ECO
    # routes its changed nets.
    "hold-eco-route": (21.78, 25, False, "R25 record, release 1.0 hold ECO route, router peak 22.3 GB, 23.0 min"),
    "eco-saturation": (6.14, 4, False, "R15 record, 1.1 ECO route, router peak 6,284.23 MB"),
    # The reset ECO routes its changed nets as the 1.1 ECO does. R35's
    # steps.log gave 6.93 GiB on mfc, 8.00 on mfc6_1100 and 8.25 on mfc6.
    "eco-reset": (8.25, 6, False, "R35 steps.log, mfc6's reset ECO, process-tree peak 8.25 GiB"),
    # One Python process of 0.22 s, shorter than the cgroup's sampling, so
    # measured by /usr/bin/time -v on the 1.1 synthesis netlist.
    "eco-cone": (0.03, 1, False, "R32 /usr/bin/time -v, maximum resident set 26,700 KB"),
    # The 1.1 ECO's hold check, run in R32 on the larger database of the
    # speed grade (6_final.odb and its SPEF as 6_1_eco.*, one endpoint).
    "eco-hold-check": (2.04, 2, False, "R32 eco_hold_check.mem, on mfc6_1100's final database"),
    # Later hold ECO passes route a few dozen nets: the router's peak line in
    # R28's log 6_2_eco_hold_pass2.log, 8,348.82 MB (pass 3: 7,015.88 MB).
    "hold-eco-late": (8.15, 4, False, "R28 6_2_eco_hold_pass2.log, router peak 8,348.82 MB, 2.9 min"),
    "wire-diff": (1.71, 1, False, "R32 wire_diff.mem, 21 s"),
    "setup-vt": (2.03, 2, False, "R32 setup_vt.mem, 79 s"),
    "clock-vt": (1.25, 2, False, "R32 clock_vt.mem, 43 s"),
    "views": (1.54, 2, False, "R32 views_ss.mem 66 s (views_ff.mem 1.36 GiB)"),
    "view-sdc": (2.04, 2, False, "R32 view_sdc_func.mem, 73 s"),
    "reset-xcheck-netlist": (0.82, 1, False, "R32 reset_xcheck_netlist.mem, 17 s"),
    # reset_xcheck.mem read 0.01 GiB with the RTL simulation already built,
    # so the netlist run, which builds its simulation, stands for it.
    "reset-xcheck": (0.82, 1, False, "R32 reset_xcheck_netlist.mem (reset_xcheck.mem 0.01 GiB, build reused)"),
    # Source checks and the early run, as CI runs them (seven jobs, one job).
    "function": (2.39, 4, False, "R32 function.mem, --only lock,design,bench,mutants -j 7, 127 s"),
    "coverage": (1.28, 2, False, "R32 coverage.mem, -j 7, 41 s"),
    "early": (0.97, 4, False, "R32 early.mem, --early -j 1, 196 s"),
    # One further DRC draw of the speed grade, one thread.
    "drc-draw": (2.33, 55, False, "R32 drc_draw.mem, --only drc --seed 1 -j 1, 3,036 s"),
}

TOTAL_ENV = "FLOW_BUDGET"
HELD_ENV = "FLOW_BUDGET_HELD"


def share(step, total):
    """The GiB that a step takes, and the minutes it is expected to run."""
    entry = STEPS.get(step)
    if entry is None or entry[0] is None or entry[2]:
        minutes = entry[1] if entry else 60
        return total, minutes
    peak, minutes = entry[0], entry[1]
    return min(total, peak * MARGIN_FACTOR + MARGIN_GIB), minutes


def alive(pid):
    try:
        os.kill(pid, 0)
    except ProcessLookupError:
        return False
    except PermissionError:
        return True
    return True


def may_start(entries, me, now, total):
    """Whether the waiting entry me may start now.

    Waiting steps are taken in order of priority, then arrival. Each that fits
    in the free budget starts. The first that does not fit is given the
    earliest time at which the running steps, ending as their minutes
    estimate, leave room for it. A later step may pass it only if it fits now
    and either ends before that time or fits in the room that it leaves.
    """
    running = [entry for entry in entries if entry["state"] == "run"]
    waiting = sorted((entry for entry in entries if entry["state"] == "wait"),
                     key=lambda entry: (entry["priority"], entry["since"], entry["id"]))
    free = total - sum(entry["need"] for entry in running)
    ends = [(max(entry["start"] + 60 * entry["minutes"], now + 60), entry["need"]) for entry in running]
    shadow, extra = None, 0.0
    for entry in waiting:
        fits = entry["need"] <= free + 1e-9
        if shadow is None:
            if fits:
                if entry["id"] == me:
                    return True
                free -= entry["need"]
                ends.append((now + 60 * entry["minutes"], entry["need"]))
                continue
            room = free
            shadow = float("inf")
            for end, need in sorted(ends):
                room += need
                if room + 1e-9 >= entry["need"]:
                    shadow, extra = end, room - entry["need"]
                    break
            if entry["id"] == me:
                return False
            continue
        short = now + 60 * entry["minutes"] <= shadow
        if fits and (short or entry["need"] <= extra + 1e-9):
            if entry["id"] == me:
                return True
            free -= entry["need"]
            if not short:
                extra -= entry["need"]
        elif entry["id"] == me:
            return False
    return False


class Ledger:
    """The budget's ledger, a JSON list of entries under an exclusive file lock."""

    def __init__(self, folder):
        self.path = os.path.join(folder, "budget.json")
        self.lock_path = os.path.join(folder, "budget.lock")

    def __enter__(self):
        self.handle = open(self.lock_path, "a")
        fcntl.flock(self.handle, fcntl.LOCK_EX)
        try:
            with open(self.path) as stream:
                self.entries = json.load(stream)
        except FileNotFoundError:
            self.entries = []
        # Entries of processes that are gone are dropped.
        self.entries = [entry for entry in self.entries if alive(entry["pid"])]
        return self

    def __exit__(self, kind, value, trace):
        if kind is None:
            next_path = self.path + ".next"
            with open(next_path, "w") as stream:
                json.dump(self.entries, stream)
            os.replace(next_path, self.path)
        fcntl.flock(self.handle, fcntl.LOCK_UN)
        self.handle.close()
        return False


def tree_resident(root):
    """Resident anonymous and shared bytes of root and all its descendants."""
    parents = {}
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        try:
            with open(f"/proc/{name}/stat") as stream:
                stat = stream.read()
            parents[int(name)] = int(stat[stat.rindex(")") + 2:].split()[1])
        except (OSError, ValueError, IndexError):
            continue
    members, frontier = {root}, [root]
    while frontier:
        parent = frontier.pop()
        for pid, ppid in parents.items():
            if ppid == parent and pid not in members:
                members.add(pid)
                frontier.append(pid)
    total = 0
    for pid in members:
        try:
            with open(f"/proc/{pid}/status") as stream:
                for line in stream:
                    if line.startswith(("RssAnon:", "RssShmem:")):
                        total += int(line.split()[1]) * 1024
        except OSError:
            continue
    return total


def dry_run(command):
    """A dry run of make (n among the single-letter flags of MAKEFLAGS) reaches
    this script only on a recipe line that also calls make. There a sub-make
    runs, unlocked, to print its own steps, and any other step is printed."""
    flags = os.environ.get("MAKEFLAGS", "").split(" ")[0]
    if flags.startswith("-") or "n" not in flags:
        return False
    if os.path.basename(command[0]) == "make":
        os.execvp(command[0], command)
    print(" ".join(command))
    return True


def main():
    if len(sys.argv) < 3:
        print("flow_budget.py: usage: flow_budget.py STEP COMMAND...", file=sys.stderr)
        return 2
    step, command = sys.argv[1], sys.argv[2:]
    if dry_run(command):
        return 0
    folder = os.environ.get("FLOW_LOCKS", "")
    if not folder or os.environ.get(HELD_ENV):
        os.execvp(command[0], command)
    os.makedirs(folder, exist_ok=True)
    try:
        total = float(os.environ.get(TOTAL_ENV, BUDGET))
    except ValueError:
        print(f"flow_budget.py: {TOTAL_ENV} is not a number", file=sys.stderr)
        return 2
    need, minutes = share(step, total)
    priority = int(os.environ.get("FLOW_BUDGET_PRIORITY", "5"))
    me = f"{os.getpid()}-{time.time():.6f}"
    events = open(os.path.join(folder, "budget.log"), "a", buffering=1)

    def event(text):
        events.write(f"{time.strftime('%Y-%m-%dT%H:%M:%S')} {step:<16} {text}\n")

    # WAIT
    asked = time.time()
    with Ledger(folder) as ledger:
        ledger.entries.append({"id": me, "pid": os.getpid(), "step": step, "need": need, "minutes": minutes,
                               "priority": priority, "since": asked, "start": 0.0, "state": "wait"})
    reported = False
    while True:
        with Ledger(folder) as ledger:
            now = time.time()
            if may_start(ledger.entries, me, now, total):
                for entry in ledger.entries:
                    if entry["id"] == me:
                        entry["state"], entry["start"] = "run", now
                running = [entry for entry in ledger.entries if entry["state"] == "run"]
                used = sum(entry["need"] for entry in running)
                event(f"start  need {need:5.2f} GiB  waited {now - asked:6.0f} s  in use {used:5.2f} of "
                      f"{total:g} GiB  with {' '.join(sorted(entry['step'] for entry in running if entry['id'] != me))}")
                break
            if not reported:
                running = [entry for entry in ledger.entries if entry["state"] == "run"]
                event(f"wait   need {need:5.2f} GiB  in use {sum(e['need'] for e in running):5.2f} of {total:g} GiB  "
                      f"by {' '.join(sorted(entry['step'] for entry in running))}")
                reported = True
        time.sleep(POLL_SECONDS)
    waited = time.time() - asked

    # STEP
    peak = [0]
    environment = dict(os.environ)
    environment[HELD_ENV] = step
    try:
        child = subprocess.Popen(command, env=environment)
    except OSError as error:
        print(f"flow_budget.py: {command[0]}: {error}", file=sys.stderr)
        child = None

    def forward(number, _):
        if child is not None and child.poll() is None:
            child.send_signal(number)

    for number in (signal.SIGINT, signal.SIGTERM, signal.SIGHUP):
        signal.signal(number, forward)
    done = threading.Event()

    def sample():
        while not done.is_set():
            try:
                peak[0] = max(peak[0], tree_resident(child.pid))
            except OSError:
                pass
            done.wait(1.0)

    if child is not None:
        sampler = threading.Thread(target=sample, daemon=True)
        sampler.start()
        status = child.wait()
        done.set()
        sampler.join()
    else:
        status = 127
    held = time.time() - asked - waited
    with Ledger(folder) as ledger:
        ledger.entries = [entry for entry in ledger.entries if entry["id"] != me]
    event(f"end    need {need:5.2f} GiB  peak {peak[0] / GIB:5.2f} GiB  held {held:6.0f} s  exit {status}")
    over = " OVER SHARE" if peak[0] > need * GIB else ""
    with open(os.path.join(folder, "steps.log"), "a") as stream:
        stream.write(f"{time.strftime('%Y-%m-%dT%H:%M:%S')} {step:<16} need {need:5.2f} GiB  peak {peak[0] / GIB:5.2f} GiB"
                     f"{over}  wait {waited:5.0f} s  held {held:5.0f} s  exit {status:3d}  {os.getcwd()}  "
                     f"{' '.join(command)[:240]}\n")
    return status if status >= 0 else 128 - status


if __name__ == "__main__":
    sys.exit(main())
