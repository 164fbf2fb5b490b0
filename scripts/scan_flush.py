#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_flush.py    chain table and broken copies for the flush
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

LANES = 4
LANE_CHAINS = 5
SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_report(path):
    """Flops of each chain in stitch order, from the flow's chain report."""
    chains = defaultdict(list)
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 3:
            continue
        chain, _domain, name = words
        chains[int(chain)].append(name.replace("\\[", "[").replace("\\]", "]"))
    if not chains:
        sys.exit(f"{path}: no chains")
    return chains


def verilog_name(name):
    """Instance name as the netlist writes it."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def count_scan_flops(path, module):
    """Scan flops instantiated in one module of a netlist."""
    text = Path(path).read_text()
    match = re.search(rf"^module {module}\b(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if match is None:
        sys.exit(f"{path}: no module {module}")
    return len(SCAN_FLOP.findall(match.group(1)))


# ----------------------------------------------------------------------------
# Chain table
# ----------------------------------------------------------------------------

def chain_table(args):
    lane = read_report(args.lane_report)
    lane_flops = count_scan_flops(args.lane_netlist, "pwu_lane")
    lane_total = sum(len(flops) for flops in lane.values())
    problems = []
    if sorted(lane) != list(range(LANE_CHAINS)):
        problems.append(f"lane chains are {sorted(lane)}")
    if lane_total != lane_flops:
        problems.append(f"lane report holds {lane_total} flops, netlist {lane_flops}")

    lengths = {}
    if args.level == "lane":
        lengths = {chain: len(flops) for chain, flops in lane.items()}
    else:
        for index in range(LANES):
            for chain, flops in lane.items():
                lengths[LANE_CHAINS * index + chain] = len(flops)
        top = read_report(args.top_report)
        top_flops = count_scan_flops(args.top_netlist, "pwu_top")
        top_total = sum(len(flops) for flops in top.values())
        if top_total != top_flops:
            problems.append(f"top report holds {top_total} flops, netlist {top_flops}")
        for chain, flops in top.items():
            if chain in lengths:
                problems.append(f"top chain {chain} overlaps a lane chain")
            lengths[chain] = len(flops)

    for problem in problems:
        print(f"scan_flush: {problem}", file=sys.stderr)
    if problems:
        sys.exit(1)
    with open(args.output, "w") as table:
        for chain in sorted(lengths):
            table.write(f"{chain} {lengths[chain]}\n")
    print(f"scan_flush: {len(lengths)} chains, {sum(lengths.values())} flops -> {args.output}")


# ----------------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------------

def scan_data_span(text, instance):
    """Start and end of the net on an instance's SCD pin."""
    start = text.find(" " + verilog_name(instance) + " (")
    if start < 0:
        start = text.find(" " + verilog_name(instance) + "(")
    if start < 0:
        sys.exit(f"instance {instance} not found in the netlist")
    end = text.find(");", start)
    pin = re.compile(r"\.SCD\((\\\S+ |[^()\s]+)\s*\)").search(text, start, end)
    if pin is None:
        sys.exit(f"instance {instance} has no SCD connection")
    return pin.start(1), pin.end(1)


def break_netlist(args):
    chains = read_report(args.report)
    text = Path(args.netlist).read_text()
    first, second = args.chains
    depth = args.depth
    for chain in (first, second):
        if chain not in chains or depth >= len(chains[chain]):
            sys.exit(f"chain {chain} has no flop at depth {depth}")

    if args.mode == "cut":
        instance = chains[first][depth]
        start, end = scan_data_span(text, instance)
        print(f"cut: SCD of {instance} (chain {first}, depth {depth}) was {text[start:end].strip()}, now 1'b0")
        text = text[:start] + "1'b0" + text[end:]
    else:
        one = chains[first][depth]
        two = chains[second][depth]
        span_one = scan_data_span(text, one)
        span_two = scan_data_span(text, two)
        net_one = text[span_one[0]:span_one[1]]
        net_two = text[span_two[0]:span_two[1]]
        print(f"swap: SCD of {one} (chain {first}) and {two} (chain {second}) at depth {depth}: "
              f"{net_one.strip()} <-> {net_two.strip()}")
        # Edit the later span first, so the earlier offsets stay valid
        edits = sorted([(span_one, net_two), (span_two, net_one)], reverse=True)
        for (start, end), net in edits:
            text = text[:start] + net + text[end:]
    Path(args.output).write_text(text)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser(description="chain table and broken netlists for the scan flush")
commands = parser.add_subparsers(dest="command", required=True)

table = commands.add_parser("table", help="chain lengths from the stitch reports")
table.add_argument("--level", choices=["lane", "top"], required=True)
table.add_argument("--lane-report", required=True)
table.add_argument("--lane-netlist", required=True)
table.add_argument("--top-report")
table.add_argument("--top-netlist")
table.add_argument("-o", "--output", required=True)

broken = commands.add_parser("break", help="netlist copy with one scan connection cut or swapped")
broken.add_argument("--netlist", required=True)
broken.add_argument("--report", required=True)
broken.add_argument("--mode", choices=["cut", "swap"], required=True)
broken.add_argument("--chains", type=int, nargs=2, default=[0, 1], metavar=("FIRST", "SECOND"))
broken.add_argument("--depth", type=int, default=200)
broken.add_argument("-o", "--output", required=True)

args = parser.parse_args()
if args.command == "table":
    if args.level == "top" and not (args.top_report and args.top_netlist):
        parser.error("the top needs --top-report and --top-netlist")
    chain_table(args)
else:
    break_netlist(args)
