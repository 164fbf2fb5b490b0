#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# strip_spares.py    spare cells cut out of a routed netlist copy
# ----------------------------------------------------------------------------
"""Write a netlist without its spare cells, after showing that they are unread.

Usage: strip_spares.py NETLIST PREFIX [CHANGE_LIST ...] > STRIPPED

A spare's output may drive nothing, another spare's input, or through
buffers and inverters only scan data pins (SCD) and scan_out. Those pins are not read
while scan_en is 0, which is how the routed netlist is compared with the
synthesized one. Any other load stops the script with exit status 1. Each
chain is closed around its spare flops, from the flop's SCD net to its Q net.

With change lists, the spares that they use stay, with the tie cells that
feed them, and a spare flop that a list names as a register takes that name.
A spare tie whose net a list gives to a base pin stays too.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN      = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS  = {"Q", "Y", "X", "L_LO", "L_HI"}
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: strip_spares.py NETLIST PREFIX [CHANGE_LIST ...]")
    path, prefix = sys.argv[1:3]
    used, registers, tie_nets = set(), {}, set()
    for list_path in sys.argv[3:]:
        list_used, list_registers, list_ties = read_change_list(list_path)
        used |= list_used
        registers.update(list_registers)
        tie_nets |= list_ties
    text = open(path).read()
    spare_name = re.compile(rf"^{re.escape(prefix)}_[a-z]+_\d+_\w+$")

    # Instances with their pins, and the loads of every net
    instances = []
    loads = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(PIN.findall(body))
        instances.append((match.start(), match.end(), cell, name, pins))
        for pin, net in pins.items():
            if net and pin not in OUTPUTS:
                loads.setdefault(net, []).append((cell, name, pin))
    spares = [i for i in instances if spare_name.match(i[3])]
    if not spares:
        sys.exit(f"{path}: no instances named {prefix}_*")
    missing = used - {i[3] for i in spares}
    if missing:
        sys.exit(f"{path}: used spares not found: {' '.join(sorted(missing))}")

    # Used spares stay, with the tie cells on their inputs
    kept_nets = {net for i in spares if i[3] in used for pin, net in i[4].items() if pin not in OUTPUTS}
    kept = set(used)
    for _, _, cell, name, pins in spares:
        if cell.startswith("sg13g2_tie") and any(net in kept_nets | tie_nets for net in pins.values()):
            kept.add(name)
    spares = [i for i in spares if i[3] not in kept]
    spare_names = {i[3] for i in spares}
    by_name = {i[3]: i[4] for i in instances}

    # Every load that a spare output reaches, through repeaters
    problems = []
    for _, _, cell, name, pins in spares:
        for pin, net in pins.items():
            if pin not in OUTPUTS or not net:
                continue
            stack, seen = [net], set()
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                for load_cell, load_name, load_pin in loads.get(current, []):
                    if load_name in spare_names:
                        continue
                    if REPEATER.match(load_cell):
                        output = next((n for p, n in by_name[load_name].items()
                                       if p in OUTPUTS), None)
                        if output:
                            stack.append(output)
                        continue
                    if load_pin != "SCD":
                        problems.append(f"{name}/{pin} reaches {load_name}/{load_pin}")
    if problems:
        for problem in problems[:20]:
            print(f"spare output read: {problem}", file=sys.stderr)
        sys.exit(1)

    # The spares are cut out, and each chain is closed around its spare flops
    pieces = []
    bypasses = []
    last = 0
    for start, end, _, name, pins in instances:
        if name in spare_names:
            pieces.append(text[last:start])
            last = end
            if pins.get("Q") and pins.get("SCD"):
                bypasses.append(f"  assign {pins['Q']} = {pins['SCD']} ;\n")
    pieces.append(text[last:])
    text = "".join(pieces)
    for spare, register in registers.items():
        verilog = register if re.fullmatch(r"\w+", register) else f"\\{register} "
        text, count = re.subn(rf"(?<=\s){re.escape(spare)}(?=\s)", lambda _: verilog, text)
        if count != 1:
            sys.exit(f"{path}: {count} instances named {spare}, not 1")
    end = text.rfind("endmodule")
    sys.stdout.write(text[:end] + "".join(bypasses) + text[end:])
    print(f"{len(spares)} spare cells cut out of {path}, {len(kept)} kept", file=sys.stderr)


def read_change_list(path):
    """Used spares, the register name of each used spare flop, and spare ties
    that re-drive base pins"""
    used, registers, tie_nets = set(), {}, set()
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "use":
            used.add(fields[1])
        elif fields[0] == "register":
            registers[fields[1]] = fields[2]
        elif fields[0] == "redrive" and re.fullmatch(r"spare_\w+_(high|low)", fields[4]):
            tie_nets.add(fields[4])
    if not used and not tie_nets:
        sys.exit(f"{path}: no used spares or ties")
    return used, registers, tie_nets


if __name__ == "__main__":
    main()
