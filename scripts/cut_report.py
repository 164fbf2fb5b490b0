#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cut_report.py    demand against supply at the west region's cuts
# ----------------------------------------------------------------------------

import argparse
import collections
import math
import re
import statistics
import sys
from pathlib import Path

UPRIGHT = ("Metal2", "Metal4", "TopMetal1")
ACROSS = ("Metal3", "Metal5")
GROUPS = ("broadcast", "lane", "local", "clock", "scan", "reset")

# Lane pins by group. Every other lane pin is the lane's own.
BROADCAST = ("coef_data", "coef_beat", "coef_valid", "coef_parity", "coef_slot_base", "cfg_fill",
             "win_valid", "win_slot", "win_beat", "win_data", "row_wr_count", "row_wr_parity")
LANE_SCAN = ("scan_en", "scan_in", "scan_out")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$")


class InputError(Exception):
    pass


def read_table(path, header):
    if not path.exists():
        raise InputError(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise InputError(f"{path}: header is not {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
        rows.append(dict(zip(header, fields)))
    return rows


def number(path, row, key):
    try:
        return float(row[key])
    except ValueError:
        raise InputError(f"{path}: {key} is not a number: {row[key]!r}") from None


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_data(folder):
    data = {}
    path = folder / "outline.tsv"
    data["outline"] = {row["item"]: tuple(number(path, row, k) for k in ("x0", "y0", "x1", "y1"))
                       for row in read_table(path, ["item", "x0", "y0", "x1", "y1"])}
    lanes = sorted((box for item, box in data["outline"].items() if item.startswith("pwu_lane:")),
                   key=lambda box: box[1])
    if len(lanes) != 4:
        raise InputError(f"{path}: {len(lanes)} lanes, expected 4")
    data["lanes"] = lanes

    path = folder / "layers.tsv"
    data["layers"] = {row["layer"]: row for row in read_table(
        path, ["layer", "direction", "origin", "count", "pitch", "width", "spacing", "adjustment"])}
    for layer in UPRIGHT + ACROSS:
        if layer not in data["layers"]:
            raise InputError(f"{path}: no tracks of {layer}")

    path = folder / "gcells.tsv"
    axes = {row["axis"]: [float(value) for value in row["lines"].split(",")]
            for row in read_table(path, ["axis", "lines"])}
    if set(axes) != {"x", "y"}:
        raise InputError(f"{path}: needs the x and y lines")
    data["grid_x"], data["grid_y"] = axes["x"], axes["y"]

    path = folder / "capacity.tsv"
    cells = {}
    for row in read_table(path, ["layer", "x", "y", "capacity", "usage"]):
        cells[row["layer"], int(row["x"]), int(row["y"])] = (number(path, row, "capacity"),
                                                             number(path, row, "usage"))
    data["cells"] = cells

    path = folder / "terms.tsv"
    data["terms"] = read_table(path, ["net", "type", "instance", "cell", "pin", "direction", "x", "y"])
    path = folder / "guides.tsv"
    data["guides"] = read_table(path, ["net", "layer", "x0", "y0", "x1", "y1"])
    path = folder / "supply.tsv"
    data["supply"] = read_table(path, ["net", "layer", "kind", "x0", "y0", "x1", "y1"])

    path = folder / "route.log"
    if not path.exists():
        raise InputError(f"{path} is missing")
    data["route_log"] = path.read_text()
    path = folder / "congestion.rpt"
    data["congestion"] = path.read_text() if path.exists() else ""
    return data


# ----------------------------------------------------------------------------
# Net groups
# ----------------------------------------------------------------------------

def lane_group(pin):
    base = pin.split("[")[0]
    if base in BROADCAST:
        return "broadcast:" + base
    if base in LANE_SCAN:
        return "scan"
    if base == "rst_n":
        return "reset"
    if base == "clk":
        return "clock"
    return "lane"


def term_group(term):
    cell, pin, direction = term["cell"], term["pin"], term["direction"]
    if cell == "pwu_lane":
        return lane_group(pin)
    if cell == "port":
        if pin in ("clk", "pclk"):
            return "clock"
        if pin in ("rst_n", "presetn"):
            return "reset"
        if pin.startswith("scan_"):
            return "scan"
        return None
    if direction != "INPUT":
        return None
    if pin in ("CLK", "GATE"):
        return "clock"
    if pin in ("RESET_B", "SET_B"):
        return "reset"
    if pin == "SCE":
        return "scan"
    return None


def rank(group):
    order = {"broadcast": 0, "lane": 1, "clock": 2, "reset": 3, "scan": 4}
    return order.get(group.split(":")[0], 5)


def classify(terms):
    """Group of every net, carried through repeaters in both directions"""
    nets = collections.defaultdict(list)
    for term in terms:
        nets[term["net"]].append(term)

    own = {}
    for net, members in nets.items():
        found = {group for group in map(term_group, members) if group}
        loads = [t for t in members if t["direction"] == "INPUT" and t["cell"] != "pwu_lane"]
        # A net whose only loads are scan data pins is a chain link
        if not found and loads and all(t["pin"] == "SCD" for t in loads):
            found.add("scan")
        own[net] = min(found, key=rank) if found else None

    # Repeater links: input net <-> output net
    links = collections.defaultdict(dict)
    for term in terms:
        if REPEATER.match(term["cell"]):
            links[term["instance"]][term["direction"]] = term["net"]
    pairs = [(pins["INPUT"], pins["OUTPUT"]) for pins in links.values()
             if "INPUT" in pins and "OUTPUT" in pins]

    # Groups set by loads pass up a repeater chain, and a lane output's group
    # passes down it
    group = dict(own)
    for _ in range(64):
        changed = False
        for source, sink in pairs:
            upstream = group.get(sink)
            if upstream and (group.get(source) is None or rank(upstream) < rank(group[source])):
                group[source] = upstream
                changed = True
            downstream = group.get(source)
            if downstream in ("lane", "scan") and group.get(sink) is None:
                group[sink] = downstream
                changed = True
        if not changed:
            break
    else:
        raise InputError("net groups did not settle through the repeaters")
    return {net: (group.get(net) or "local") for net in nets}, nets


# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------

def region_columns(data):
    west = data["lanes"][0][0]
    columns = [index for index, x in enumerate(data["grid_x"]) if x < west - 1e-6]
    return columns, data["grid_x"][columns[-1] + 1], west


def raw_tracks(layer_row, x0, x1):
    origin, count, pitch = float(layer_row["origin"]), int(layer_row["count"]), float(layer_row["pitch"])
    first = max(0, math.ceil((x0 - origin) / pitch - 1e-9))
    last = min(count - 1, math.floor((x1 - origin) / pitch - 1e-9))
    return max(0, last - first + 1)


def crossings(data):
    """Wires on each upright edge by layer, and by group, from the guides"""
    grid_y = data["grid_y"]
    pitch = grid_y[1] - grid_y[0]
    wires = collections.Counter()
    by_net = collections.defaultdict(set)
    for row in data["guides"]:
        layer = row["layer"]
        if layer not in UPRIGHT:
            continue
        x0, y0, y1 = float(row["x0"]), float(row["y0"]), float(row["y1"])
        column = int(x0 / (data["grid_x"][1] - data["grid_x"][0]) + 1e-6)
        first, last = round(y0 / pitch), round(y1 / pitch)
        for line in range(first + 1, last):
            # The router books an upright edge at the gcell below it
            wires[layer, column, line - 1] += 1
            by_net[line - 1, column].add((row["net"], layer))
    return wires, by_net


def check_against_report(data, wires):
    """The router's usable capacity of an edge is its gcell capacity less the
    share it books as used. Every upright edge in its congestion report must
    agree with that reading of the gcell data."""
    pattern = re.compile(r"violation type: (\w+) congestion\n\tsrcs:[^\n]*\n\tcomment: "
                         r"capacity:(\d+) usage:(\d+) congestion:(\d+)\n\tbbox = \(([\d.]+), "
                         r"([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    entries = pattern.findall(data["congestion"])
    if data["congestion"].count("violation type:") != len(entries):
        raise InputError("congestion report holds entries this script does not read")
    size = data["grid_x"][1] - data["grid_x"][0]
    checked = 0
    for direction, capacity, usage, _, x0, y0, _, _ in entries:
        if direction != "Vertical":
            continue
        column, row = round(float(x0) / size), round(float(y0) / size)
        usable = sum(usable_tracks(data, wires, layer, column, row) for layer in UPRIGHT)
        used = sum(wires[layer, column, row] for layer in UPRIGHT)
        if usable != int(capacity) or used != int(usage):
            raise InputError(f"edge at ({x0}, {y0}): the router reports capacity {capacity} and "
                             f"usage {usage}, the gcell data give {usable:.0f} and {used}")
        checked += 1
    return checked


def usable_tracks(data, wires, layer, column, row):
    capacity, usage = data["cells"].get((layer, column, row), (0.0, 0.0))
    return capacity - (usage - wires[layer, column, row])


def steiner_x(points):
    return statistics.median_low(sorted(x for x, _ in points))


def placement_demand(nets, groups, columns_x1, cut_y):
    """Nets across a cut by group: by bounding box, and by the trunk of a
    single-trunk Steiner tree at the pins' median x"""
    box = collections.Counter()
    tree = collections.Counter()
    for net, members in nets.items():
        points = [(float(t["x"]), float(t["y"])) for t in members]
        if len(points) < 2:
            continue
        ys = [y for _, y in points]
        if not min(ys) < cut_y < max(ys):
            continue
        group = groups[net].split(":")[0]
        if min(x for x, _ in points) < columns_x1:
            box[group] += 1
        if steiner_x(points) < columns_x1:
            tree[group] += 1
    return box, tree


def cut_lines(data):
    grid_y = data["grid_y"]
    lanes = data["lanes"]

    def nearest(y):
        return min(range(1, len(grid_y)), key=lambda index: abs(grid_y[index] - y))

    named = []
    for index, lane in enumerate(lanes):
        named.append((f"u_lane{index} south", nearest(lane[1])))
        named.append((f"u_lane{index} middle", nearest((lane[1] + lane[3]) / 2)))
        named.append((f"u_lane{index} north", nearest(lane[3])))
        if index < 3:
            named.append((f"channel {index}-{index + 1}", nearest((lane[3] + lanes[index + 1][1]) / 2)))
    return named


# ----------------------------------------------------------------------------
# Overflow by region
# ----------------------------------------------------------------------------

def overflow_by_region(data):
    lanes = data["lanes"]
    west, east = lanes[0][0], lanes[0][2]
    size = data["grid_x"][1] - data["grid_x"][0]
    totals = collections.Counter()
    for (layer, column, row), (capacity, usage) in data["cells"].items():
        over = usage - capacity
        if over <= 0:
            continue
        x = data["grid_x"][column] + size / 2
        y = data["grid_y"][row] + size / 2
        if x < west:
            region = "west"
        elif x > east:
            region = "east"
        elif any(lane[1] <= y <= lane[3] for lane in lanes):
            region = "lanes"
        else:
            region = "channels"
        totals[region, layer] += over
    return totals


def router_totals(text):
    totals = {}
    for line in text.splitlines():
        match = re.match(r"^(Metal\d|TopMetal\d|Total)\s+(\d+)\s+(\d+)\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)\s*$", line)
        if match:
            totals[match.group(1)] = int(match.group(4))
    if "Total" not in totals:
        raise InputError("route.log has no final congestion table")
    return totals


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="demand against supply at the west region's cuts")
    parser.add_argument("folder", type=Path, help="data folder written by flow/top/cut_report.tcl")
    parser.add_argument("--tsv", type=Path, help="write the cut figures here")
    args = parser.parse_args()

    data = read_data(args.folder)
    groups, nets = classify(data["terms"])
    wires, by_net = crossings(data)
    checked = check_against_report(data, wires)
    columns, columns_x1, west = region_columns(data)

    # Region's supply: raw tracks, the router's gcell capacity (after straps,
    # via stacks and blockages) and what is left after its reserve
    raw = {layer: raw_tracks(data["layers"][layer], 0.0, columns_x1) for layer in UPRIGHT}

    rows = []
    records = []
    worst = None
    all_lines = range(1, len(data["grid_y"]) - 1)
    named = dict((line, name) for name, line in cut_lines(data))
    for line in all_lines:
        row_index = line - 1
        demand = {layer: sum(wires[layer, c, row_index] for c in columns) for layer in UPRIGHT}
        capacity = {layer: sum(data["cells"].get((layer, c, row_index), (0, 0))[0] for c in columns)
                    for layer in UPRIGHT}
        usable = {layer: sum(usable_tracks(data, wires, layer, c, row_index) for c in columns)
                  for layer in UPRIGHT}
        if sum(capacity.values()) == 0:
            continue
        by_group = collections.Counter()
        for column in columns:
            for net, _ in by_net[row_index, column]:
                by_group[groups[net].split(":")[0]] += 1
        record = {"line": line, "y": data["grid_y"][line], "name": named.get(line, ""),
                  "demand": demand, "capacity": capacity, "usable": usable, "groups": by_group}
        records.append(record)
        deficit = sum(demand.values()) - sum(usable.values())
        if worst is None or deficit > worst[0]:
            worst = (deficit, record)

    if worst is None:
        raise InputError("no upright gcell edge with capacity in the west region")

    # Every cut between the lanes' first and last pins carries the whole
    # broadcast
    low, high = data["lanes"][0][3], data["lanes"][3][1]
    span = [r for r in records if low <= r["y"] <= high]
    if not span:
        raise InputError("no cut between u_lane0 and u_lane3")
    mean_wires = statistics.mean(sum(r["demand"].values()) for r in span)
    mean_supply = statistics.mean(sum(r["usable"].values()) for r in span)
    shorts = [sum(r["demand"].values()) - sum(r["usable"].values()) for r in span]
    worst[1]["name"] = (worst[1]["name"] + ", worst").lstrip(", ") if worst[1]["name"] else "worst"
    shown = [r for r in records if r["name"]]

    header = ["Cut", "y (um)", "Broadcast", "Lane", "Local", "Clock", "Scan", "Reset",
              "Box", "Tree", "M2", "M4", "TM1", "Wires", "Supply", "Short"]
    for record in shown:
        box, tree = placement_demand(nets, groups, columns_x1, record["y"])
        record["box"], record["tree"] = box, tree
        demand, usable, by_group = record["demand"], record["usable"], record["groups"]
        rows.append([record["name"], f"{record['y']:.1f}"] + [by_group[g] for g in GROUPS] +
                    [sum(box.values()), sum(tree.values())] +
                    [f"{demand[l]}/{usable[l]:.0f}" for l in UPRIGHT] +
                    [sum(demand.values()), f"{sum(usable.values()):.0f}",
                     f"{sum(demand.values()) - sum(usable.values()):.0f}"])

    print(f"West region: gcell columns 0 to {columns[-1]} (x 0 to {columns_x1:.1f} um), lane edge at {west:.2f} um")
    print(f"Router's capacity read checked on {checked} upright edges of its congestion report")
    print(f"Cuts from y {low:.1f} to {high:.1f} um ({len(span)}): mean wires {mean_wires:.1f}, "
          f"mean usable {mean_supply:.1f}, short at {sum(1 for v in shorts if v > 0)}, "
          f"mean short {statistics.mean(shorts):.1f}, largest {max(shorts):.0f}")
    print("Mean wires by group over those cuts: " +
          ", ".join(f"{g} {statistics.mean(r['groups'][g] for r in span):.1f}" for g in GROUPS))
    print(f"Raw upright tracks across the columns: " +
          ", ".join(f"{layer} {raw[layer]}" for layer in UPRIGHT))
    print()
    print("Wires across each cut by group (guides), nets by placement (Box, Tree),")
    print("and wires/usable tracks by layer")
    print()
    print(table(header, rows))

    # Supply at the worst cut: raw, gcell capacity, usable
    record = worst[1]
    print()
    print(f"Supply at the worst cut, y = {record['y']:.1f} um")
    print()
    supply_rows = [[layer, raw[layer], f"{record['capacity'][layer]:.0f}", f"{record['usable'][layer]:.0f}",
                    record["demand"][layer]] for layer in UPRIGHT]
    supply_rows.append(["total", sum(raw.values()), f"{sum(record['capacity'].values()):.0f}",
                        f"{sum(record['usable'].values()):.0f}", sum(record["demand"].values())])
    print(table(["Layer", "Raw tracks", "Gcell capacity", "Usable", "Wires"], supply_rows))

    # What the router books on each layer at the worst cut: its reserve in
    # the plain columns, and the extra in columns with supply straps or the
    # lane edge
    size = data["grid_x"][1] - data["grid_x"][0]
    strap_columns = set()
    for shape in data["supply"]:
        if shape["layer"] == "TopMetal1" and shape["kind"] == "wire":
            x0, x1 = float(shape["x0"]), float(shape["x1"])
            if x0 < columns_x1 and float(shape["y1"]) - float(shape["y0"]) > size:
                strap_columns.update(range(int(x0 / size), min(int(x1 / size - 1e-6), columns[-1]) + 1))
    edge_column = columns[-1]
    plain = [c for c in columns if c not in strap_columns and c != edge_column]
    row_index = record["line"] - 1
    booked_rows = []
    for layer in UPRIGHT:
        booked = {c: data["cells"].get((layer, c, row_index), (0, 0))[0] -
                  usable_tracks(data, wires, layer, c, row_index) for c in columns}
        reserve = statistics.mean(booked[c] for c in plain) if plain else 0.0
        straps = sum(booked[c] - reserve for c in strap_columns if c != edge_column)
        edge = booked[edge_column] - reserve
        booked_rows.append([layer, f"{record['capacity'][layer]:.0f}", f"{reserve * len(columns):.0f}",
                            f"{straps:.0f}", f"{edge:.0f}", f"{record['usable'][layer]:.0f}"])
    print()
    print(f"Booked at the worst cut: supply straps in columns {sorted(strap_columns)}, lane edge in column {edge_column}")
    print()
    print(table(["Layer", "Gcell capacity", "Reserve", "Straps", "Lane edge", "Usable"], booked_rows))

    # Placement demand by group at the worst cut
    box, tree = placement_demand(nets, groups, columns_x1, record["y"])
    print()
    print(table(["Group", "Box", "Tree", "Wires"],
                [[g, box[g], tree[g], record["groups"][g]] for g in GROUPS] +
                [["total", sum(box.values()), sum(tree.values()), sum(record["groups"].values())]]))

    # Overflow by region and layer against the router's own totals
    totals = overflow_by_region(data)
    reported = router_totals(data["route_log"])
    layers = [l for l in ("Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")]
    region_rows = []
    for region in ("west", "channels", "lanes", "east"):
        counts = [int(totals[region, l]) for l in layers]
        region_rows.append([region] + counts + [sum(counts)])
    column_sums = [int(sum(totals[r, l] for r in ("west", "channels", "lanes", "east"))) for l in layers]
    region_rows.append(["total"] + column_sums + [sum(column_sums)])
    region_rows.append(["router"] + [reported.get(l, "-") for l in layers] + [reported["Total"]])
    print()
    print(table(["Region"] + layers + ["Total"], region_rows))
    # Upright layers must agree with the router exactly. The horizontal
    # layers are shown for the region split only.
    for layer, count in zip(layers, column_sums):
        if layer in UPRIGHT and count != reported.get(layer):
            raise InputError(f"{layer} overflow from the gcells is {count}, the router reports {reported.get(layer)}")
    if sum(column_sums) != reported["Total"]:
        print(f"Horizontal layers read {sum(column_sums) - reported['Total']:+d} tracks against the router's total")

    # Nets of the broadcast by signal
    broadcast = collections.Counter(g.split(":")[1] for g in groups.values() if g.startswith("broadcast:"))
    print()
    print("Broadcast nets by signal (repeater nets included): " +
          ", ".join(f"{name} {count}" for name, count in sorted(broadcast.items())))

    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("y\tname\t" + "\t".join(f"wires_{l}\tusable_{l}\tcapacity_{l}" for l in UPRIGHT) +
                         "\t" + "\t".join(GROUPS) + "\n")
            for r in records:
                handle.write(f"{r['y']:.2f}\t{r['name']}\t" +
                             "\t".join(f"{r['demand'][l]}\t{r['usable'][l]:.0f}\t{r['capacity'][l]:.0f}"
                                       for l in UPRIGHT) +
                             "\t" + "\t".join(str(r["groups"][g]) for g in GROUPS) + "\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        sys.exit(f"cut_report: {error}")
