#!/usr/bin/env python3
"""Test of the memory budget (scripts/flow_budget.py) and of the make's ceiling
(make signoff with scripts/memory_peak.py), on steps that only sleep or take
memory, not on the flow.

1. Budget of 30 GiB: a detailed route (27.28 GiB) runs; a route check, which
   runs alone, is held back until the route ends and then let through; a
   synthesis step (1.15 GiB) still fits beside the route and, being shorter
   than the route's estimate, starts at once; a global route (2.95 GiB) does
   not fit and starts only after the route check.
2. The same steps with a budget of 100 GiB: the global route fits beside the
   detailed route and is not held back (the route check still runs alone),
   so the test's own check of scenario 1 is seen to fail on it.
3. make signoff of one step that takes 400 MiB: it fails with a ceiling of
   0.2 GiB and passes with one of 4 GiB.
"""

import os
import re
import subprocess
import sys
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUDGET = os.path.join(ROOT, "scripts", "flow_budget.py")


def run_steps(folder, total):
    """Starts the four steps half a second apart and returns their events."""
    environment = dict(os.environ, FLOW_LOCKS=folder, FLOW_BUDGET=str(total))
    environment.pop("FLOW_BUDGET_HELD", None)
    environment.pop("FLOW_BUDGET_PRIORITY", None)
    environment.pop("MAKEFLAGS", None)
    steps = [("detailed-route", "sleep 4"), ("route-check", "sleep 1"), ("synth", "sleep 1"),
             ("global-route", "sleep 1")]
    children = []
    for step, command in steps:
        children.append(subprocess.Popen([sys.executable, BUDGET, step] + command.split(), env=environment))
        time.sleep(0.5)
    statuses = [child.wait() for child in children]
    events = {}
    with open(os.path.join(folder, "budget.log")) as stream:
        for line in stream:
            match = re.match(r"(\S+) (\S+)\s+(wait|start|end)\s.*?(?:waited\s+(\d+) s)?", line)
            if not match:
                raise RuntimeError(f"unparsed budget.log line: {line.rstrip()}")
            stamp = time.mktime(time.strptime(match.group(1), "%Y-%m-%dT%H:%M:%S"))
            entry = events.setdefault(match.group(2), {})
            entry[match.group(3)] = stamp
            if match.group(3) == "start":
                waited = re.search(r"waited\s+(\d+) s", line)
                entry["waited"] = int(waited.group(1))
    return statuses, events


def check_held(statuses, events):
    """The findings of scenario 1; an empty list passes."""
    findings = []
    if any(statuses):
        findings.append(f"a step failed: exit statuses {statuses}")
    for step in ("detailed-route", "route-check", "synth", "global-route"):
        if not {"start", "end"} <= set(events.get(step, {})):
            findings.append(f"{step} has no start or end in budget.log")
            return findings
    route, check, synth, grt = (events[name] for name in ("detailed-route", "route-check", "synth", "global-route"))
    if "wait" not in check or check["waited"] < 2:
        findings.append(f"the route check was not held back ({check.get('waited')} s)")
    if check["start"] < route["end"]:
        findings.append("the route check started before the detailed route ended")
    if "wait" in synth or synth["waited"] > 1:
        findings.append(f"synthesis waited ({synth['waited']} s) beside the detailed route")
    if "wait" not in grt or grt["start"] < check["start"]:
        findings.append("the global route was not held back until the route check started")
    return findings


def make_signoff(folder, ceiling):
    release = os.path.join(folder, f"release-{ceiling}")
    command = ["make", "--no-print-directory", "-C", ROOT, "signoff", f"RELEASE={release}",
               f"RELEASE_LOCKS={os.path.join(folder, 'locks')}", "RELEASE_STEPS=budget-probe",
               f"RELEASE_CEILING={ceiling}"]
    environment = dict(os.environ)
    environment.pop("MAKEFLAGS", None)
    environment.pop("FLOW_BUDGET_HELD", None)
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    with open(os.path.join(release, "memory.log")) as stream:
        memory = stream.read()
    verdict = [line for line in memory.splitlines() if line.startswith("memory_peak: PASS")
               or line.startswith("memory_peak: FAIL")]
    return result.returncode, verdict[-1] if verdict else "no verdict in memory.log"


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        statuses, events = run_steps(os.path.join(folder, "tight"), 30)
        findings = check_held(statuses, events)
        print("budget of 30 GiB:", "PASS, held back and let through" if not findings else "FAIL: " + "; ".join(findings))
        for step in ("detailed-route", "route-check", "synth", "global-route"):
            print(f"    {step:<15} waited {events.get(step, {}).get('waited', '?')} s")
        failures += bool(findings)

        statuses, events = run_steps(os.path.join(folder, "wide"), 100)
        findings = check_held(statuses, events)
        print("budget of 100 GiB, check of scenario 1:",
              "FAIL as it should: " + "; ".join(findings) if findings else "PASS, which it must not")
        failures += not findings

        status, verdict = make_signoff(folder, 0.2)
        low = status != 0 and "not under the ceiling" in verdict
        print(f"make signoff, ceiling 0.2 GiB: exit {status}, {verdict}", "(fails as it should)" if low else "(WRONG)")
        failures += not low
        status, verdict = make_signoff(folder, 4)
        high = status == 0 and verdict.startswith("memory_peak: PASS")
        print(f"make signoff, ceiling 4 GiB: exit {status}, {verdict}", "(passes)" if high else "(WRONG)")
        failures += not high
    print("test_flow_budget:", "PASS" if failures == 0 else f"FAIL, {failures} of 4 findings wrong")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
