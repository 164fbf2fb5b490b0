#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flat_timing.py    lane-crossing slack and lane budgets per instance
# ----------------------------------------------------------------------------

import argparse
import csv
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

# Pins that carry no timed path in mode func, with the reason
UNTIMED = {
    "clk": "clock",
    "scan_en": "held at 0 by case analysis",
    "lane_index": "tied per instance at the top",
}


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_budgets(path, mode):
    """[[timing.port]] entries of the lane that apply in the mode."""
    entries = []
    for entry in tomllib.loads(Path(path).read_text()).get("timing", {}).get("port", []):
        if mode not in entry.get("modes", [mode]):
            continue
        if "input_ns" in entry or "output_ns" in entry:
            entries.append(entry)
    return entries


def budget_of(entries, port, key):
    """Tightest window of every entry that names the port."""
    low, high, names = None, None, []
    for entry in entries:
        if key not in entry or not fnmatch.fnmatchcase(port, entry["name"]):
            continue
        entry_low, entry_high = entry[key]
        low = entry_low if low is None else max(low, entry_low)
        high = entry_high if high is None else min(high, entry_high)
        names.append(entry["name"])
    return (low, high, names) if names else None


def read_clock(path):
    """Period and uncertainties of clk from the lane's constraints."""
    text = Path(path).read_text()
    period = re.search(r"create_clock\s+-name\s+clk\s+-period\s+([0-9.]+)", text)
    setup = re.search(r"set_clock_uncertainty\s+-setup\s+([0-9.]+)", text)
    hold = re.search(r"set_clock_uncertainty\s+-hold\s+([0-9.]+)", text)
    if not (period and setup and hold):
        sys.exit(f"{path}: no clk period or uncertainty")
    return float(period.group(1)), float(setup.group(1)), float(hold.group(1))


def number(text):
    return None if text == "-" else float(text)


def read_corner(folder):
    rows = []
    with open(Path(folder) / "crossing.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            rows.append({key: (value if key in ("instance", "pin", "direction") else number(value))
                         for key, value in row.items()})
    summary = (Path(folder) / "summary.txt").read_text()
    return rows, summary


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------

def judge_corner(corner, rows, entries, clock):
    period, setup_uncertainty, hold_uncertainty = clock
    misses = []
    groups = {}
    worst = {"max": (None, ""), "min": (None, "")}

    for row in rows:
        port = row["pin"].split("[")[0]
        where = f"{row['instance']}/{row['pin']}"
        if port in UNTIMED:
            continue
        if row["slack_max_ns"] is None and row["slack_min_ns"] is None:
            misses.append(f"{corner}: {where} is not timed")
            continue

        for delay in ("max", "min"):
            slack = row[f"slack_{delay}_ns"]
            if slack is None:
                continue
            if worst[delay][0] is None or slack < worst[delay][0]:
                worst[delay] = (slack, where)
            if slack < 0.0:
                kind = "setup" if delay == "max" else "hold"
                misses.append(f"{corner}: {where} {kind} slack {slack:.3f} ns")

        # Figures in the terms of the lane's own constraints
        reference = row["reference_ns"]
        if row["direction"] == "input":
            key = "input_ns"
            late = None if row["arrival_max_ns"] is None else row["arrival_max_ns"] - reference
            early = None if row["arrival_min_ns"] is None else row["arrival_min_ns"] - reference
            cell = None if row["first_cell_max_ns"] is None else row["first_cell_max_ns"] - reference
        else:
            key = "output_ns"
            late = (None if row["required_max_ns"] is None
                    else period + reference - setup_uncertainty - row["required_max_ns"])
            early = (None if row["required_min_ns"] is None
                     else reference + hold_uncertainty - row["required_min_ns"])
            cell = None
        budget = budget_of(entries, port, key)
        if budget is None:
            misses.append(f"{corner}: {where} has no {key} budget")
            continue
        low, high, _names = budget

        group = groups.setdefault((row["instance"], port), {
            "direction": row["direction"], "low": low, "high": high,
            "late": None, "late_pin": "", "early": None, "early_pin": "", "cell": None})
        if cell is not None and (group["cell"] is None or cell > group["cell"]):
            group["cell"] = cell
        if late is not None and (group["late"] is None or late > group["late"]):
            group["late"], group["late_pin"] = late, row["pin"]
        if early is not None and (group["early"] is None or early < group["early"]):
            group["early"], group["early_pin"] = early, row["pin"]

    for (instance, port), group in sorted(groups.items()):
        if group["late"] is not None and group["late"] > group["high"] + 1e-4:
            misses.append(f"{corner}: {instance}/{group['late_pin']} takes {group['late']:.3f} ns, "
                          f"budget {group['high']:.2f} ns")
        if group["early"] is not None and group["early"] < group["low"] - 1e-4:
            misses.append(f"{corner}: {instance}/{group['early_pin']} gives {group['early']:.3f} ns, "
                          f"least {group['low']:.2f} ns")
    return misses, groups, worst


def text_figure(value):
    return "-" if value is None else f"{value:.3f}"


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="lane-crossing slack and lane budgets of the flat run")
parser.add_argument("--corner", action="append", required=True, metavar="NAME=FOLDER")
parser.add_argument("--budgets", required=True, help="the lane's sign-off configuration")
parser.add_argument("--lane-sdc", required=True)
parser.add_argument("--mode", default="func")
parser.add_argument("-o", "--output", required=True)
parser.add_argument("--pending", default="signoff/pending")
args = parser.parse_args()

# Budget misses pass while the pending list names them; a crossing path with
# negative slack never does
pending = set()
if Path(args.pending).exists():
    for line in Path(args.pending).read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            pending.add(words[0])
BUDGET_KEY = "flat_timing_lane_budgets"

entries = read_budgets(args.budgets, args.mode)
clock = read_clock(args.lane_sdc)
lines = []
all_misses = []
merged = {}

for item in args.corner:
    corner, folder = item.split("=", 1)
    rows, summary = read_corner(folder)
    misses, groups, worst = judge_corner(corner, rows, entries, clock)
    all_misses += misses

    lines.append(f"corner {corner}")
    for line in summary.splitlines():
        if re.match(r"(clocks|annotation|worst slack|tns)", line):
            lines.append("  " + line)
    lines.append(f"  crossing worst setup {text_figure(worst['max'][0])} ns at {worst['max'][1]}")
    lines.append(f"  crossing worst hold  {text_figure(worst['min'][0])} ns at {worst['min'][1]}")
    lines.append(f"  {'instance':<9} {'port':<18} {'dir':<6} {'budget':>13} {'late':>8} {'early':>8} {'at_cell':>8}")
    for (instance, port), group in sorted(groups.items()):
        window = f"[{group['low']:.2f}, {group['high']:.2f}]"
        lines.append(f"  {instance:<9} {port:<18} {group['direction']:<6} {window:>13} "
                     f"{text_figure(group['late']):>8} {text_figure(group['early']):>8} "
                     f"{text_figure(group['cell']):>8}")
    lines.append("")

    for row in rows:
        key = (row["instance"], row["pin"])
        merged.setdefault(key, {"direction": row["direction"]})
        merged[key][f"{corner}_setup"] = row["slack_max_ns"]
        merged[key][f"{corner}_hold"] = row["slack_min_ns"]

lines.append(f"{len(all_misses)} misses")
lines += ["  " + miss for miss in all_misses]
Path(args.output).write_text("\n".join(lines) + "\n")

corners = [item.split("=", 1)[0] for item in args.corner]
with open(Path(args.output).with_suffix(".tsv"), "w") as table:
    columns = [f"{corner}_{kind}" for corner in corners for kind in ("setup", "hold")]
    table.write("\t".join(["instance", "pin", "direction"] + [c + "_ns" for c in columns]) + "\n")
    for (instance, pin), values in sorted(merged.items()):
        table.write("\t".join([instance, pin, values["direction"]] +
                              [text_figure(values.get(column)) for column in columns]) + "\n")

budget_misses = [m for m in all_misses if " takes " in m or " gives " in m]
path_misses = [m for m in all_misses if m not in budget_misses]
print("\n".join(lines[-min(len(lines), 40):]))
print(f"{len(path_misses)} crossing or untimed misses, {len(budget_misses)} budget misses")
if budget_misses and BUDGET_KEY in pending:
    print(f"budget misses listed under {BUDGET_KEY}")
    budget_misses = []
elif not budget_misses and BUDGET_KEY in pending:
    print(f"no budget miss, so the row {BUDGET_KEY} must be removed")
    sys.exit(1)
sys.exit(1 if path_misses or budget_misses else 0)
