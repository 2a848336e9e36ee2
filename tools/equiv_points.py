#!/usr/bin/env python3
# Points at which the equivalence checker found two netlists to differ, one a
# line, from its JSON report. Anything but a finished search with no point
# left undecided stops the script.
import json
import sys

if len(sys.argv) != 2:
    sys.exit("usage: equiv_points.py REPORT.json")
with open(sys.argv[1]) as handle:
    report = json.load(handle)
verdict = report.get("verdict")
diagnosis = report.get("diagnosis") or {}
if verdict not in ("EQUIVALENT", "NOT-EQUIVALENT"):
    sys.exit(f"equiv_points: the check ended {verdict}: {report.get('why')}")
def count(value):
    return len(value) if isinstance(value, list) else int(value or 0)


if count(diagnosis.get("undecided")) or count(diagnosis.get("open")):
    sys.exit(f"equiv_points: {count(diagnosis.get('undecided'))} points undecided, "
             f"{count(diagnosis.get('open'))} open")
failing = diagnosis.get("failing") or []
if len(failing) != diagnosis.get("failing_found", len(failing)):
    sys.exit("equiv_points: the report lists fewer differing points than it found")
for point in failing:
    print(point["candidate"])
