#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_xcheck.py    netlist copy with one register reset removed
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+ |[^()\s]+)\s*\)")
OUTPUTS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def driver_of(instances, net):
    for cell, name, pins, span in instances:
        for pin, connected in pins.items():
            if pin in OUTPUTS and connected == net:
                return cell, name, pins, span
    return None


def register_behind(instances, port):
    """The flop that drives a port through buffers and inverters only."""
    net = port
    path = []
    for _ in range(16):
        found = driver_of(instances, net)
        if found is None:
            sys.exit(f"nothing drives {net}")
        cell, name, pins, span = found
        path.append(f"{name} ({cell})")
        if "RESET_B" in pins:
            return found, path
        if not re.match(r"sg13g2_(buf|inv)_", cell):
            sys.exit(f"{port} is driven through {cell} {name}, which is no buffer: give --instance")
        net = pins["A"].strip()
    sys.exit(f"no register within 16 cells of {port}")


parser = argparse.ArgumentParser(description="netlist copy with the reset of one register tied inactive")
parser.add_argument("--netlist", required=True)
parser.add_argument("--port", help="output port whose register loses its reset")
parser.add_argument("--instance", help="register instance, in place of --port")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()
if bool(args.port) == bool(args.instance):
    parser.error("give exactly one of --port and --instance")

text = Path(args.netlist).read_text()
instances = []
for match in INSTANCE.finditer(text):
    pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
    instances.append((match.group(1), match.group(2).strip().lstrip("\\"), pins, match.span(3)))

if args.port:
    (cell, name, pins, span), path = register_behind(instances, args.port)
    print(f"{args.port} is driven by " + " <- ".join(path))
else:
    chosen = [entry for entry in instances if entry[1] == args.instance]
    if not chosen:
        sys.exit(f"no instance {args.instance}")
    cell, name, pins, span = chosen[0]

body = text[span[0]:span[1]]
reset = PIN.search(body)
while reset is not None and reset.group(1) != "RESET_B":
    reset = PIN.search(body, reset.end())
if reset is None:
    sys.exit(f"{name} has no RESET_B pin")
print(f"RESET_B of {name} ({cell}) was {reset.group(2).strip()}, now 1'b1")
body = body[:reset.start(2)] + "1'b1" + body[reset.end(2):]
Path(args.output).write_text(text[:span[0]] + body + text[span[1]:])
