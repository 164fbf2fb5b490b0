#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_placed_timing.py    placed slack against the pending list
# ----------------------------------------------------------------------------

import re
import sys
from pathlib import Path

# Arguments
if len(sys.argv) != 4:
    sys.exit("usage: check_placed_timing.py PLACEMENT_REPORT LEVEL PENDING")
report_path = Path(sys.argv[1])
level = sys.argv[2]
pending_path = Path(sys.argv[3])

# Worst setup slack of the placement report
text = report_path.read_text()
match = re.search(r"^worst slack max\s+(-?[0-9.]+)\s*$", text, re.MULTILINE)
if match is None:
    sys.exit(f"{report_path}: no 'worst slack max' line")
slack = float(match.group(1))

# A negative slack passes only while the pending list names it
key = f"placed_setup_{level}"
listed = False
if pending_path.exists():
    for line in pending_path.read_text().splitlines():
        words = line.split()
        if words and words[0] == key:
            listed = True

print(f"{level}: placed worst setup slack {slack:.3f} ns")
if slack < 0.0 and not listed:
    sys.exit(f"{level}: negative placed slack and no '{key}' row in {pending_path}")
if slack >= 0.0 and listed:
    sys.exit(f"{level}: slack is met, so the '{key}' row in {pending_path} must be removed")
