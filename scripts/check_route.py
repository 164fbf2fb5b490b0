#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_route.py    router violations and antennas of a routed level
# ----------------------------------------------------------------------------

import re
import sys
from pathlib import Path

# Arguments
if len(sys.argv) != 3:
    sys.exit("usage: check_route.py BUILD_DIR LEVEL")
build = Path(sys.argv[1])
level = sys.argv[2]

# The router writes one entry a violation, and an empty file when clean
drc = build / "reports" / "route_drc.rpt"
if not drc.exists():
    sys.exit(f"{level}: {drc} is missing")
violations = sum(1 for line in drc.read_text().splitlines() if "violation" in line.lower())
if drc.stat().st_size and not violations:
    sys.exit(f"{level}: {drc} is not empty but holds no violation entry that this script reads")

# The detailed route stage counts antenna violations after routing
log = build / "logs" / "9_detail_route.out"
if not log.exists():
    sys.exit(f"{level}: {log} is missing")
match = re.search(r"^detailed route: (\d+) antenna violations", log.read_text(), re.MULTILINE)
if match is None:
    sys.exit(f"{level}: {log} has no antenna count")
antennas = int(match.group(1))

print(f"{level}: {violations} router violations, {antennas} antenna violations")
sys.exit(1 if violations or antennas else 0)
