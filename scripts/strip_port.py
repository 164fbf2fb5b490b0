#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# strip_port.py    turn a netlist's output port into a wire
# ----------------------------------------------------------------------------

import re
import sys

# Arguments
if len(sys.argv) != 4:
    sys.exit("usage: strip_port.py NETLIST MODULE PORT")
path, module, port = sys.argv[1:]
text = open(path).read()

# The module header's port list loses the port
header = re.search(rf"module\s+{re.escape(module)}\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"{path}: no module {module}")
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"{path}: module {module} has no port {port}")
kept = ", ".join(name for name in ports if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]

# Its declaration becomes a wire, so that the nets inside stay connected
body_start = header.end()
declaration = re.compile(rf"\boutput\s+(\[[^\]]+\]\s*)?{re.escape(port)}\s*;")
match = declaration.search(text, body_start)
if match is None:
    sys.exit(f"{path}: no output declaration of {port}")
text = text[:match.start()] + f"wire {match.group(1) or ''}{port};" + text[match.end():]
sys.stdout.write(text)
