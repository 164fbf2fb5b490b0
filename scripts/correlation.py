#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# correlation.py    flow's wires and slack against sign-off's
# ----------------------------------------------------------------------------

import argparse
import json
import statistics
import sys
from pathlib import Path

# Bounds
PESSIMISM_NS = 0.050
OPTIMISM_NS = 0.020
WORST_ENDPOINTS = 100
EXTRACTION_SPREAD = {"C": 0.03, "R": 0.02}
ESTIMATE_SPREAD = 0.25
NET_FLOOR_FF = 20.0
REPORT_MATCH_NS = 0.010
WORST_PATHS = 200

SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SETUP_ROLES = {"setup", "output setup", "recovery"}
HOLD_ROLES = {"hold", "output hold", "removal"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_spef(path):
    """Total capacitance (fF) and resistance (ohm) of every net, by name."""
    scale = {"C": None, "R": None}
    unit = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
    names = {}
    nets = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                _, value, name = line.split()
                scale[line[1]] = float(value) * unit[name.upper()]
            elif line.startswith("*D_NET"):
                _, net, total = line.split()[:3]
                current = [float(total), 0.0]
                nets[net] = current
                section = None
            elif line.startswith("*RES"):
                section = "R"
            elif line.startswith(("*CONN", "*CAP", "*END")):
                section = None
            elif section == "R" and line[:1].isdigit():
                current[1] += float(line.split()[3])
            elif not nets and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
    if None in scale.values():
        raise CheckError(f"{path}: no *C_UNIT or *R_UNIT line")
    if not nets:
        raise CheckError(f"{path}: no net")
    return {names.get(key, key): (c * scale["C"], r * scale["R"]) for key, (c, r) in nets.items()}


def read_signoff_slacks(path):
    """Worst slack of each endpoint in sign-off's own timing, by side."""
    slacks = {"max": {}, "min": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            side, role, value, pin = fields[1], fields[2], float(fields[4]), fields[5]
            if role not in (SETUP_ROLES if side == "max" else HOLD_ROLES):
                continue
            slacks[side][pin] = min(value, slacks[side].get(pin, value))
    if not slacks["max"] or not slacks["min"]:
        raise CheckError(f"{path}: no setup or hold slack")
    return slacks


def read_endpoints(path):
    slacks = {"max": {}, "min": {}}
    for line in Path(path).read_text().splitlines():
        side, value, pin = line.split("\t")
        slacks[side][pin] = min(float(value), slacks[side].get(pin, float(value)))
    if not slacks["max"]:
        raise CheckError(f"{path}: no endpoint")
    return slacks


def read_arrivals(path):
    arrivals = {}
    for line in Path(path).read_text().splitlines():
        pin, arrival, _ = line.split("\t")
        arrivals[pin] = float(arrival)
    return arrivals


def read_groups(path):
    groups = {}
    for line in Path(path).read_text().splitlines():
        group, net, driver, loads = (line.split("\t") + [""])[:4]
        groups.setdefault(group, []).append((net, driver, loads.split()))
    return groups


def read_report_wns(path, corner, kind):
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == f"{corner}_{kind}_wns_ns":
            return float(words[1])
    raise CheckError(f"{path}: no {corner}_{kind}_wns_ns line")


# ----------------------------------------------------------------------------
# Comparisons
# ----------------------------------------------------------------------------

def quartiles(values):
    if len(values) < 4:
        raise CheckError("too few nets to compare")
    low, middle, high = statistics.quantiles(values, n=4)
    return low, middle, high


def net_ratios(model, reference, names=None):
    """Quartiles of the capacitance and resistance ratios on nets of some size."""
    names = names if names is not None else [name for name in reference if name in model]
    kept = [name for name in names if reference[name][0] >= NET_FLOOR_FF and reference[name][1] > 0]
    if names and not kept:
        kept = [name for name in names if reference[name][1] > 0]
    c_ratios = [model[name][0] / reference[name][0] for name in kept]
    r_ratios = [model[name][1] / reference[name][1] for name in kept]
    return len(kept), quartiles(c_ratios), quartiles(r_ratios)


def group_totals(model, reference, nets):
    names = [net for net, _, _ in nets if net in model and net in reference]
    if not names:
        raise CheckError("no net of the group in both SPEF files")
    c = sum(model[name][0] for name in names) / sum(reference[name][0] for name in names)
    r_reference = sum(reference[name][1] for name in names)
    r = sum(model[name][1] for name in names) / r_reference if r_reference else 1.0
    return len(names), c, r


def stage_delays(paths_file, flow_arrivals, signoff_arrivals):
    """Differences of each stage's delay on the worst setup paths, in ps."""
    checks = json.loads(Path(paths_file).read_text())["checks"]
    checks = sorted(checks, key=lambda check: float(check["slack"]))[:WORST_PATHS]
    wire, cell = [], []
    for check in checks:
        points = [point["pin"] for point in check.get("source_path", [])]
        for before, after in zip(points, points[1:]):
            if not all(pin in arrivals for pin in (before, after)
                       for arrivals in (flow_arrivals, signoff_arrivals)):
                continue
            flow = flow_arrivals[after] - flow_arrivals[before]
            signoff = signoff_arrivals[after] - signoff_arrivals[before]
            same_cell = before.rsplit("/", 1)[0] == after.rsplit("/", 1)[0]
            (cell if same_cell else wire).append((flow - signoff) * 1e3)
    if not wire or not cell:
        raise CheckError(f"{paths_file}: no stage on the paths")
    return len(checks), wire, cell


def wire_delay(arrivals, driver, loads):
    times = [arrivals[load] - arrivals[driver] for load in loads if load in arrivals]
    return max(times) if times and driver in arrivals else None


def summary(values):
    ordered = sorted(values, key=abs)
    return statistics.mean(values), ordered[int(0.95 * (len(ordered) - 1))], ordered[-1]


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True, help="the level's build folder")
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--work", required=True, help="folder of the correlation sessions")
    parser.add_argument("--corners", default="slow typ fast")
    parser.add_argument("--pending", help="pending list, whose row KEY lets the misses pass")
    parser.add_argument("--key", help="the level's pending key, correlation_LEVEL by default")
    parser.add_argument("--flow-spef", action="append", default=[], metavar="CORNER=FILE",
                        help="a SPEF to judge in place of the flow's own")
    args = parser.parse_args()

    build, signoff, work = Path(args.build), Path(args.signoff), Path(args.work)
    corners = args.corners.split()
    flow_spef = {corner: build / f"final_{corner}.spef" for corner in corners}
    for item in args.flow_spef:
        corner, path = item.split("=", 1)
        flow_spef[corner] = Path(path)

    failures = []
    lines = [f"Correlation of {args.level} with sign-off", ""]

    # Wires net by net, for each model at each corner
    lines.append(f"{'model':<18} {'corner':<6} {'nets':>6}   {'C ratio (quartiles)':<22} {'R ratio (quartiles)':<22}")
    reference = {}
    for corner in corners:
        reference[corner] = read_spef(signoff / "parasitics" / f"{SIGNOFF_CORNERS[corner]}.spef")
        models = {"extraction": flow_spef[corner]}
        for stage in ("placed", "routed"):
            estimate = work / f"{stage}_{corner}.spef"
            if estimate.exists():
                models[f"{stage} estimate"] = estimate
        for model, path in models.items():
            spef = read_spef(path)
            count, c, r = net_ratios(spef, reference[corner])
            lines.append(f"{model:<18} {corner:<6} {count:>6}   "
                         f"{c[1]:.3f} ({c[0]:.3f} {c[2]:.3f})    {r[1]:.3f} ({r[0]:.3f} {r[2]:.3f})")
            if model == "extraction":
                for kind, spread in (("C", c), ("R", r)):
                    if abs(spread[1] - 1.0) > EXTRACTION_SPREAD[kind]:
                        failures.append(f"{path}: extracted {kind} is {spread[1]:.3f} times sign-off's "
                                        f"at {corner}, beyond {EXTRACTION_SPREAD[kind]:.0%}")
            elif abs(c[1] - 1.0) > ESTIMATE_SPREAD or abs(r[1] - 1.0) > ESTIMATE_SPREAD:
                failures.append(f"{path}: {model} at {corner} is {c[1]:.3f} times sign-off's C and "
                                f"{r[1]:.3f} times its R, beyond {ESTIMATE_SPREAD:.0%}")
    lines.append("")

    # Named groups of nets at the slow corner
    groups = read_groups(work / "signoff_slow.groups.tsv")
    flow_slow = read_spef(flow_spef["slow"])
    flow_arrivals = read_arrivals(work / "flow_slow.pins.tsv")
    signoff_arrivals = read_arrivals(work / "signoff_slow.pins.tsv")
    lines.append(f"{'group':<10} {'nets':>5}  {'C ratio':>8} {'R ratio':>8}  {'wire delay, flow - sign-off (ps)':>34}")
    for group, nets in groups.items():
        count, c, r = group_totals(flow_slow, reference["slow"], nets)
        delays = []
        for net, driver, loads in nets:
            flow = wire_delay(flow_arrivals, driver, loads)
            signed = wire_delay(signoff_arrivals, driver, loads)
            if flow is not None and signed is not None:
                delays.append((flow - signed) * 1e3)
        worst = max(delays, key=abs) if delays else 0.0
        lines.append(f"{group:<10} {count:>5}  {c:>8.3f} {r:>8.3f}  {worst:>+34.1f}")
    lines.append("")

    # Stage delays on the worst setup paths
    count, wire, cell = stage_delays(work / "signoff_slow.paths.json", flow_arrivals, signoff_arrivals)
    lines.append(f"stages on the {count} worst setup paths, flow - sign-off (ps): mean, 95th, worst")
    for name, values in (("wire", wire), ("cell", cell)):
        mean, high, worst = summary(values)
        lines.append(f"  {name:<5} {len(values):>6} stages  {mean:+7.2f} {high:+7.2f} {worst:+7.2f}")
    lines.append("")

    # Endpoint slack against sign-off's own timing
    checks = (("setup", "max", "slow", "setup"), ("hold", "min", "fast", "hold"))
    lines.append(f"{'check':<6} {'corner':<6} {'flow WNS':>9} {'sign-off WNS':>13} "
                 f"{'most pessim.':>13} {'most optimistic':>16}   ports, flow - sign-off")
    for label, side, corner, kind in checks:
        flow = read_endpoints(work / f"flow_{corner}.endpoints.tsv")[side]
        official = read_signoff_slacks(signoff / "timing" / "func" / SIGNOFF_CORNERS[corner] / "sta.tsv")[side]
        final_wns = read_report_wns(build / "reports" / "final.rpt", corner, kind)
        if abs(min(flow.values()) - final_wns) > REPORT_MATCH_NS:
            failures.append(f"the {corner} session reads {min(flow.values()):.3f} ns {label}, "
                            f"the final report {final_wns:.3f} ns")
        worst = sorted(official, key=official.get)[:WORST_ENDPOINTS]
        missing = [pin for pin in worst if pin not in flow]
        if missing:
            failures.append(f"{label}: {len(missing)} of sign-off's worst endpoints not timed by the flow, "
                            f"first {missing[0]}")
            continue
        # Ports are held to the optimism bound alone: the router's timer counts
        # a budget's reference register at its early clock arrival with the
        # reconvergence credit, where sign-off counts its late arrival
        differences = {pin: flow[pin] - official[pin] for pin in worst}
        registers = {pin: value for pin, value in differences.items() if "/" in pin}
        pessimism = min(registers.values())
        optimism = max(differences.values())
        ports = [value for pin, value in differences.items() if "/" not in pin]
        port_text = f"{min(ports):+.3f} to {max(ports):+.3f}" if ports else "none"
        lines.append(f"{label:<6} {corner:<6} {min(flow.values()):>+9.3f} {min(official.values()):>+13.3f} "
                     f"{pessimism:>+13.3f} {optimism:>+16.3f}   ports {len(ports)}: {port_text}")
        if pessimism < -PESSIMISM_NS:
            pin = min(registers, key=registers.get)
            failures.append(f"{label}: {pin} is {pessimism:+.3f} ns off sign-off, beyond {PESSIMISM_NS} ns")
        if optimism > OPTIMISM_NS:
            pin = max(differences, key=differences.get)
            failures.append(f"{label}: {pin} is {optimism:+.3f} ns more optimistic than sign-off, "
                            f"beyond {OPTIMISM_NS} ns")

    print("\n".join(lines))

    # A miss that the pending list names passes as listed; a listed level
    # that no longer misses fails, so that the stale row is removed
    key = args.key or f"correlation_{args.level}"
    listed = False
    if args.pending:
        with open(args.pending) as handle:
            listed = any(line.split()[:1] == [key] for line in handle)
    for failure in failures:
        print(f"{'LIST' if listed else 'FAIL'} {failure}")
    if failures and listed:
        print(f"LIST correlation {args.level}: {len(failures)} bounds missed, listed as {key}")
        return 0
    if listed:
        print(f"FAIL correlation {args.level}: no bound missed, but {key} is still listed")
        return 1
    print(f"{'FAIL' if failures else 'PASS'} correlation {args.level}: {len(failures)} bounds missed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL correlation: {error}")
        sys.exit(1)
