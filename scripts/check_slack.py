#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_slack.py    layout slack against the pending list
# ----------------------------------------------------------------------------

import re
import sys
from pathlib import Path

# Arguments
if len(sys.argv) != 5:
    sys.exit("usage: check_slack.py REPORT LEVEL STAGE PENDING")
report_path = Path(sys.argv[1])
level = sys.argv[2]
stage = sys.argv[3]
pending_path = Path(sys.argv[4])

# Worst slack of every corner and kind that the report gives
text = report_path.read_text()
figures = {}
for corner, kind, value in re.findall(r"^(\w+)_(setup|hold)_wns_ns\s+(-?[0-9.]+)\s*$", text, re.MULTILINE):
    figures[f"{corner} {kind}"] = float(value)
match = re.search(r"^worst slack max\s+(-?[0-9.]+)\s*$", text, re.MULTILINE)
if match:
    figures["slow setup"] = float(match.group(1))
if not figures:
    sys.exit(f"{report_path}: no slack line")

# A negative slack passes only while the pending list names it
pending = set()
if pending_path.exists():
    for line in pending_path.read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            pending.add(words[0])

failed = False
for kinds in ("setup", "hold"):
    values = [value for name, value in figures.items() if name.endswith(kinds)]
    if not values:
        continue
    worst = min(values)
    key = f"{stage}_{kinds}_{level}"
    print(f"{level} {stage}: worst {kinds} slack {worst:.3f} ns")
    if worst < 0.0 and key not in pending:
        print(f"  negative and no '{key}' row in {pending_path}")
        failed = True
    if worst >= 0.0 and key in pending:
        print(f"  met, so the '{key}' row in {pending_path} must be removed")
        failed = True
sys.exit(1 if failed else 0)
