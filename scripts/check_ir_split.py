#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_ir_split.py    static IR drop of both levels against 3%
# ----------------------------------------------------------------------------

import json
import sys
from pathlib import Path

# The levels' drops add, so their sum is held to the specification's 3%
LIMIT_PCT = 3.0
SHARE_PCT = {"pwu_lane": 2.0, "pwu_top": 1.0}

if len(sys.argv) != 3:
    sys.exit("usage: check_ir_split.py LANE_REPORT TOP_REPORT")

drops = {}
for path in sys.argv[1:]:
    report = json.loads(Path(path).read_text())
    # The design's top module names the level, so a derivative's levels
    # (pwu_lane_w16, pwu_top_w16) take the base's shares
    name = report["top"]
    check = report["checks"].get("ir")
    figure = report["figures"].get("ir_drop_pct")
    if check is None or figure is None:
        sys.exit(f"{path}: no IR drop check or figure")
    if check["status"] != "pass":
        sys.exit(f"{path}: the IR drop check did not pass ({check['status']})")
    drops[name] = float(figure)

if set(drops) != set(SHARE_PCT):
    sys.exit(f"expected the reports of {sorted(SHARE_PCT)}, got {sorted(drops)}")

failed = False
for name, drop in sorted(drops.items()):
    fits = drop <= SHARE_PCT[name]
    failed |= not fits
    print(f"{name:<9} {drop:6.3f}%  share {SHARE_PCT[name]:.1f}%  {'pass' if fits else 'MISS'}")
total = sum(drops.values())
fits = total <= LIMIT_PCT
failed |= not fits
print(f"{'sum':<9} {total:6.3f}%  limit {LIMIT_PCT:.1f}%  {'pass' if fits else 'MISS'}")
sys.exit(1 if failed else 0)
