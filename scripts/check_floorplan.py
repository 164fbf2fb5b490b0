#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py    placed design against floorplan and scan targets
# ----------------------------------------------------------------------------
"""Hold a placed DEF and the flow settings to the floorplan and scan targets.

Usage: check_floorplan.py LEVEL DEF [--start DEF] [--lef FILE ...] [--config FILE]

LEVEL is lane or top. DEF is the placed design and --start the design right
after the scan swap (by default 2_scan_swap.def beside DEF). Both are read
with the LEF files that define their cells, macros and blocks. The exit
status is 1 if any item misses.
"""

import argparse
import os
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

TARGETS = {
    "lane": {
        "utilization_pct": 62.0,
        "chains": {"clk": [0, 1, 2, 3, 4]},
        "top_layer": "Metal5",
        "supply_layer": "TopMetal1",
        "pin_layers": {"Metal3", "Metal5"},
    },
    "top": {
        "utilization_pct": 64.0,
        "chains": {"clk": [20, 21], "pclk": [22]},
        "top_layer": "TopMetal1",
        "supply_layer": "TopMetal2",
        "pin_layers": None,
    },
}

# The floorplan is sized so that the netlist with scan fills the target
# share of the free area. Placement repairs add cells on top, up to a ceiling.
FLOORPLAN_BAND_PCT  = 2.0
PLACED_CEILING_PCT  = 6.0
DIE_AREA_MAX_MM2    = 7.0
ASPECT_RANGE        = (1.7, 2.3)
CHANNEL_MAX_UM      = 50.0
EAST_COLUMN_MAX_UM  = 100.0
CHAIN_LENGTH_TARGET = 1500
CHAIN_LENGTH_OVER   = 0.10
LANE_INSTANCES      = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
LAYER_ORDER         = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
                       "TopMetal1", "TopMetal2"]
ORIENT_NAMES        = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                       "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------


class Master:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


def read_lef(path, masters):
    master = None
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.cls = words[1]
            elif words[0] == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                master.pins[pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                master.pins[pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                master.pins[pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------


class Design:
    def __init__(self):
        self.units = 1000
        self.die = (0, 0, 0, 0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.wire_layers = set()


def def_statements(path):
    """Yields the statements of a DEF file as word lists, with their section."""
    section = None
    words = []
    with open(path) as stream:
        for line in stream:
            for word in line.split():
                words.append(word)
                # END lines close a section and carry no semicolon
                if words[0] == "END" and len(words) == 2:
                    section = None
                    words = []
                elif word == ";":
                    if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                        section = words[0]
                    else:
                        yield section, words
                    words = []


def read_def(path):
    design = Design()
    for section, words in def_statements(path):
        head = words[0]
        if section is None:
            if head == "UNITS":
                design.units = int(words[3])
            elif head == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                xs, ys = numbers[0::2], numbers[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                x, y = int(words[3]), int(words[4])
                count_x, count_y = int(words[7]), int(words[9])
                step_x = int(words[11])
                design.rows.append((words[2], x, y, count_x * count_y, step_x))
        elif section == "COMPONENTS" and head == "-":
            name, master = words[1], words[2]
            status, x, y, orient = None, 0, 0, "N"
            for i, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    status = word
                    x, y, orient = int(words[i + 2]), int(words[i + 3]), words[i + 5]
            design.components[name] = {"master": master, "status": status,
                                       "x": x, "y": y, "orient": orient}
        elif section == "PINS" and head == "-":
            pin = {"net": None, "direction": "INPUT", "use": "SIGNAL",
                   "layers": [], "shapes": [], "x": None, "y": None}
            i = 2
            while i < len(words):
                word = words[i]
                if word == "NET":
                    pin["net"] = words[i + 1]
                elif word == "DIRECTION":
                    pin["direction"] = words[i + 1]
                elif word == "USE":
                    pin["use"] = words[i + 1]
                elif word == "LAYER":
                    pin["layers"].append(words[i + 1])
                    pin["shapes"].append(tuple(int(w) for w in (
                        words[i + 3], words[i + 4], words[i + 7], words[i + 8])))
                elif word in ("PLACED", "FIXED", "COVER"):
                    pin["x"], pin["y"] = int(words[i + 2]), int(words[i + 3])
                    pin["orient"] = words[i + 5]
                i += 1
            design.pins[words[1]] = pin
        elif section == "NETS" and head == "-":
            members = []
            i = 2
            while i < len(words) and words[i] == "(":
                members.append((words[i + 1], words[i + 2]))
                i += 4
            design.nets[words[1]] = members
            for j, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and j + 1 < len(words):
                    design.wire_layers.add(words[j + 1])
        elif section == "SPECIALNETS" and head == "-":
            for j, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and j + 1 < len(words):
                    design.special_layers.add(words[j + 1])
    return design

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------


def read_settings(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------


def component_box(design, masters, name):
    comp = design.components[name]
    master = masters[comp["master"]]
    width = round(master.width * design.units)
    height = round(master.height * design.units)
    if comp["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (comp["x"], comp["y"], comp["x"] + width, comp["y"] + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def pin_side(design, pin, tolerance):
    x0, y0, x1, y1 = design.die
    if pin["x"] is None:
        return "unplaced"
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"],
                 "south": pin["y"] - y0, "north": y1 - pin["y"]}
    side = min(distances, key=distances.get)
    return side if distances[side] <= tolerance else "inside"

# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for net, members in design.nets.items():
            self.loads[net] = []
            for comp, pin in members:
                self.net_of[(comp, pin)] = net
                if comp == "PIN":
                    direction = design.pins.get(pin, {}).get("direction", "INPUT")
                    if direction == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                direction = self.direction(comp, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (comp, pin)
                else:
                    self.loads[net].append((comp, pin))

    def master(self, comp):
        return self.masters.get(self.design.components[comp]["master"])

    def direction(self, comp, pin):
        master = self.master(comp)
        if master is None or pin not in master.pins:
            return "INPUT"
        return master.pins[pin]["direction"]

    def inputs(self, comp):
        master = self.master(comp)
        return [p for p, d in master.pins.items()
                if d["direction"] == "INPUT" and d["use"] == "SIGNAL"]

    def is_repeater(self, comp):
        name = self.design.components[comp]["master"]
        return re.match(r"sg13g2_(buf|inv|dlygate)", name) is not None

    def clock_root(self, comp, pin="CLK"):
        for _ in range(64):
            net = self.net_of.get((comp, pin))
            if net is None or net not in self.driver:
                return None
            comp, pin = self.driver[net]
            if comp == "PIN":
                return pin
            master = self.design.components[comp]["master"]
            if "lgcp" in master:
                pin = "CLK"
            elif self.is_repeater(comp):
                pin = self.inputs(comp)[0]
            else:
                return None
        return None

    def forward(self, net):
        """Loads of a net, looking through buffers and inverters."""
        found = []
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for comp, pin in self.loads.get(net, []):
                if comp != "PIN" and self.is_repeater(comp):
                    outputs = [p for p, d in self.master(comp).pins.items()
                               if d["direction"] == "OUTPUT"]
                    for output in outputs:
                        if (comp, output) in self.net_of:
                            stack.append(self.net_of[(comp, output)])
                else:
                    found.append((comp, pin))
        return found

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------


class Result:
    def __init__(self, level, pending):
        self.rows = []
        self.level = level
        self.pending = pending

    def key(self, item):
        words = re.sub(r"[^a-z0-9]+", "_", item.lower()).strip("_")
        return f"floorplan_{self.level}_{words}"

    def add(self, item, target, measured, ok):
        self.rows.append((item, target, measured, ok))

    def note(self, item, measured):
        self.rows.append((item, "", measured, None))

    def print(self):
        # A miss that the pending list names is reported and passes; a listed
        # item that no longer misses fails, so that stale rows are removed
        width = max(len(r[0]) for r in self.rows)
        print(f"      {'item':<{width}}  {'measured':<28}  target")
        misses = 0
        listed = 0
        for item, target, measured, ok in self.rows:
            named = ok is not None and self.key(item) in self.pending
            if ok is None:
                mark = "    "
            elif ok and named:
                mark = "STALE"
                misses += 1
            elif ok:
                mark = "pass"
            elif named:
                mark = "LIST"
                listed += 1
            else:
                mark = "MISS"
                misses += 1
            print(f"{mark:<5} {item:<{width}}  {str(measured):<28}  {target}")
            if mark in ("MISS", "STALE", "LIST"):
                print(f"      pending key: {self.key(item)}")
        checked = sum(1 for r in self.rows if r[3] is not None)
        print(f"\n{misses} miss(es) and {listed} listed miss(es) in {checked} checked items")
        return misses


def check(level, design, start, masters, settings, result):
    targets = TARGETS[level]
    units = design.units
    um = 1.0 / units
    um2 = um * um

    # Cells and macros
    cells, blocks = [], []
    for name, comp in design.components.items():
        master = masters.get(comp["master"])
        if master is None:
            result.add(f"view of {comp['master']}", "in the LEF files", "missing", False)
            return
        if master.cls == "BLOCK":
            blocks.append(name)
        elif master.cls == "CORE" and not re.match(r"sg13g2_(fill|decap)", master.name):
            cells.append(name)
    cell_area = sum(masters[design.components[c]["master"]].width *
                    masters[design.components[c]["master"]].height for c in cells)
    block_area = sum(masters[design.components[b]["master"]].width *
                     masters[design.components[b]["master"]].height for b in blocks)
    unplaced = [c for c in cells + blocks if design.components[c]["status"] is None]
    result.add("every instance placed", "0 unplaced", f"{len(unplaced)} unplaced",
               not unplaced)

    # Utilization over the free area, which is what the rows cover. At the
    # top, the rows between the lanes are plain channels and count apart.
    x0, y0, x1, y1 = design.die
    die_area = (x1 - x0) * (y1 - y0) * um2
    row_height = masters_site_height(design, masters)
    rows_box = rows_bbox(design, row_height)
    core_area = (rows_box[2] - rows_box[0]) * (rows_box[3] - rows_box[1]) * um2
    span = lane_span(design, masters) if level == "top" else None
    regions = region_areas(design.rows, span, um, row_height)
    free_area = regions["own"]
    target = targets["utilization_pct"]
    if start is None:
        result.add("utilization of the netlist with scan (%)", f"{target:.0f} +- "
                   f"{FLOORPLAN_BAND_PCT:.0f}", "no design after the scan swap", False)
    else:
        start_area = sum(masters[c["master"]].width * masters[c["master"]].height
                         for c in start.components.values()
                         if masters[c["master"]].cls == "CORE"
                         and not re.match(r"sg13g2_(fill|decap)", c["master"]))
        start_free = region_areas(start.rows, span, um, row_height)["own"]
        start_util = 100.0 * start_area / start_free if start_free else 0.0
        result.add("utilization of the netlist with scan (%)",
                   f"{target:.0f} +- {FLOORPLAN_BAND_PCT:.0f}",
                   f"{start_util:.1f} ({start_area:.0f} / {start_free:.0f} um2)",
                   abs(start_util - target) <= FLOORPLAN_BAND_PCT)
    utilization = 100.0 * cell_area / free_area if free_area else 0.0
    result.add("utilization after placement repairs (%)",
               f"<= {target + PLACED_CEILING_PCT:.0f}",
               f"{utilization:.1f} ({cell_area:.0f} / {free_area:.0f} um2)",
               utilization <= target + PLACED_CEILING_PCT)
    if span:
        by_region = {"west": 0.0, "channels": 0.0, "east": 0.0}
        for c in cells:
            master = masters[design.components[c]["master"]]
            centre = design.components[c]["x"] + master.width * units / 2
            by_region[region_of(centre, span)] += master.width * master.height
        for region, area in by_region.items():
            if regions[region]:
                result.note(f"  {region} region cells over its rows (%)",
                            f"{100.0 * area / regions[region]:.1f} ({area:.0f} / "
                            f"{regions[region]:.0f} um2)")
    result.note("sign-off's utilization (cells and macros over the core, %)",
                f"{100.0 * (cell_area + block_area) / core_area:.1f}")
    result.note("die (um)", f"{(x1 - x0) * um:.2f} x {(y1 - y0) * um:.2f}")

    if level == "top":
        result.add("die area (mm2)", f"<= {DIE_AREA_MAX_MM2}", f"{die_area / 1e6:.3f}",
                   die_area / 1e6 <= DIE_AREA_MAX_MM2)
        aspect = (x1 - x0) / (y1 - y0)
        result.add("aspect ratio (width / height)", f"{ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}",
                   f"{aspect:.2f}", ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1])
    else:
        result.note("die area (mm2)", f"{die_area / 1e6:.3f}")

    # Keep-outs
    boxes = {b: component_box(design, masters, b) for b in blocks}
    halo = {}
    for b in blocks:
        master = design.components[b]["master"]
        key = "lane_halo" if master == "pwu_lane" else (
            "strip_halo" if "_1P_" in master else "sram_halo")
        halo[b] = round(float(settings.get(key, settings.get("macro_halo", 0.0))) * units)
    inside = [b for b in blocks if not (x0 <= boxes[b][0] and boxes[b][2] <= x1 and
                                        y0 <= boxes[b][1] and boxes[b][3] <= y1)]
    result.add("macros inside the die", "all", f"{len(blocks) - len(inside)} of {len(blocks)}",
               not inside)
    clashes = [(a, b) for i, a in enumerate(blocks) for b in blocks[i + 1:]
               if overlap(boxes[a], boxes[b])]
    result.add("macros overlapping each other", "none", len(clashes), not clashes)
    intruders = 0
    for c in cells:
        box = component_box(design, masters, c)
        if any(overlap(box, grow(boxes[b], halo[b] - 1)) for b in blocks):
            intruders += 1
    result.add("cells inside a macro or its halo", "none", intruders, intruders == 0)
    rows_in = 0
    for _, rx, ry, count, step in design.rows:
        row = (rx, ry, rx + count * step, ry + round(row_height * units))
        if any(overlap(row, grow(boxes[b], halo[b] - 1)) for b in blocks):
            rows_in += 1
    result.add("rows inside a macro halo", "none", rows_in, rows_in == 0)

    if level == "lane":
        check_lane_macros(design, masters, blocks, boxes, result)
    else:
        check_top_macros(design, masters, blocks, boxes, result)

    # Pins
    check_pins(level, design, boxes, targets, result)

    # Scan chains and clock gates
    netlist = Netlist(design, masters)
    check_scan(level, design, netlist, targets, result)
    check_clock_gates(design, netlist, result)

    # Layers
    top = targets["top_layer"]
    signal_max = settings.get("signal_layers", "").split("-")[-1]
    result.add("highest signal routing layer of the flow", top, signal_max or "unset",
               signal_max == top)
    above = [layer for layer in design.wire_layers
             if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(top)]
    result.add("signal wires above that layer", "none", ", ".join(sorted(above)) or "none",
               not above)
    supply = targets["supply_layer"]
    highest = max((LAYER_ORDER.index(l) for l in design.special_layers if l in LAYER_ORDER),
                  default=-1)
    result.add("highest supply layer", supply,
               LAYER_ORDER[highest] if highest >= 0 else "none",
               highest == LAYER_ORDER.index(supply))


def lane_span(design, masters):
    boxes = [component_box(design, masters, n) for n in LANE_INSTANCES if n in design.components]
    if not boxes:
        return None
    return (min(b[0] for b in boxes), max(b[2] for b in boxes))


def region_of(x, span):
    if x < span[0]:
        return "west"
    if x > span[1]:
        return "east"
    return "channels"


def region_areas(rows, span, um, row_height):
    """Row area by region: the whole level, or at the top west, channels, east."""
    areas = {"west": 0.0, "channels": 0.0, "east": 0.0}
    for _, x, _, count, step in rows:
        end = x + count * step
        if span is None:
            areas["west"] += (end - x) * um * row_height
            continue
        cuts = [x, min(max(span[0], x), end), min(max(span[1], x), end), end]
        for region, (a, b) in zip(("west", "channels", "east"), zip(cuts, cuts[1:])):
            areas[region] += (b - a) * um * row_height
    areas["own"] = areas["west"] + areas["east"] if span else areas["west"]
    return areas


def masters_site_height(design, masters):
    heights = [m.height for m in masters.values() if m.cls == "CORE" and m.height > 0]
    return min(heights) if heights else 0.0


def rows_bbox(design, row_height):
    xs0 = [r[1] for r in design.rows]
    ys0 = [r[2] for r in design.rows]
    xs1 = [r[1] + r[3] * r[4] for r in design.rows]
    ys1 = [r[2] + round(row_height * design.units) for r in design.rows]
    if not design.rows:
        return design.die
    return (min(xs0), min(ys0), max(xs1), max(ys1))


def check_lane_macros(design, masters, blocks, boxes, result):
    srams = [b for b in blocks if "_2P_" in design.components[b]["master"]]
    result.add("window SRAMs", 4, len(srams), len(srams) == 4)
    if len(srams) != 4:
        return
    x0, y0, x1, y1 = design.die
    mid_y = (y0 + y1) / 2
    good = 0
    for b in srams:
        orient = ORIENT_NAMES.get(design.components[b]["orient"], "?")
        north = boxes[b][1] > mid_y
        if (north and orient == "R0") or (not north and orient == "MX"):
            good += 1
    result.add("SRAM orientation (north R0, south MX, pins to the channel)",
               "4 of 4", f"{good} of 4", good == 4)
    gap = (x1 - max(boxes[b][2] for b in srams)) / design.units
    result.add("SRAM block at the lane's east edge (um to the edge)",
               f"<= {EAST_COLUMN_MAX_UM:.0f}", f"{gap:.2f}", gap <= EAST_COLUMN_MAX_UM)
    north = sorted(boxes[b][1] for b in srams if boxes[b][1] > mid_y)
    south = sorted(boxes[b][3] for b in srams if boxes[b][1] <= mid_y)
    if north and south:
        channel = (min(north) - max(south)) / design.units
        result.note("central channel between SRAM rows (um)", f"{channel:.2f}")


def check_top_macros(design, masters, blocks, boxes, result):
    lanes = [n for n in LANE_INSTANCES if n in design.components]
    result.add("lane instances", 4, len(lanes), len(lanes) == 4)
    if len(lanes) != 4:
        return
    orients = [ORIENT_NAMES.get(design.components[n]["orient"], "?") for n in lanes]
    result.add("lane orientation", "all R0", " ".join(orients), all(o == "R0" for o in orients))
    ys = [boxes[n][1] for n in lanes]
    result.add("lanes stacked from the south in order", "u_lane0 .. u_lane3",
               "yes" if ys == sorted(ys) else "no", ys == sorted(ys))
    channels = [(boxes[lanes[i + 1]][1] - boxes[lanes[i]][3]) / design.units for i in range(3)]
    result.add("channels between lanes (um)", f"<= {CHANNEL_MAX_UM:.0f}",
               " ".join(f"{c:.1f}" for c in channels),
               all(0 < c <= CHANNEL_MAX_UM for c in channels))

    strips = [b for b in blocks if "_1P_" in design.components[b]["master"]]
    result.add("strip SRAMs", 8, len(strips), len(strips) == 8)
    for index, lane in enumerate(lanes):
        pair = [b for b in strips if f"u_strip_buf{index}" in b.replace("\\", "")]
        orients = sorted(ORIENT_NAMES.get(design.components[b]["orient"], "?") for b in pair)
        upright = orients == ["R270", "R90"]
        stacked = orients == ["MX", "R0"]
        result.add(f"strip pair {index} orientation",
                   "R90 and R270 (or R0 and MX)", " ".join(orients) or "none", upright or stacked)
        level = all(boxes[b][1] >= boxes[lane][1] - 1 and boxes[b][3] <= boxes[lane][3] + 1
                    for b in pair)
        result.add(f"strip pair {index} level with {lane}", "within the lane's height",
                   "yes" if level and pair else "no", level and bool(pair))


def check_pins(level, design, boxes, targets, result):
    tolerance = 3 * design.units
    signal_pins = {n: p for n, p in design.pins.items() if p["use"] not in ("POWER", "GROUND")}
    if level == "lane":
        def expected(name):
            return "east" if name.startswith("run_") else "west"
    else:
        def expected(name):
            if name in ("clk", "rst_n") or name.startswith(("src_", "pose_")):
                return "west"
            if name.startswith("strip"):
                return "east"
            return "south"
    wrong = [n for n, p in signal_pins.items() if pin_side(design, p, tolerance) != expected(n)]
    result.add("pins on their edges", "all", f"{len(signal_pins) - len(wrong)} of {len(signal_pins)}",
               not wrong)
    for name in wrong[:5]:
        result.note(f"  {name}", pin_side(design, signal_pins[name], tolerance))
    if targets["pin_layers"]:
        off = [n for n, p in signal_pins.items()
               if not set(p["layers"]) <= targets["pin_layers"]]
        result.add("pin layers", " ".join(sorted(targets["pin_layers"])),
                   f"{len(off)} pins elsewhere", not off)
    supply = [p for p in design.pins.values() if p["use"] in ("POWER", "GROUND")]
    layers = sorted({layer for p in supply for layer in p["layers"]})
    result.add("supply pin layer", targets["supply_layer"], " ".join(layers) or "none",
               layers == [targets["supply_layer"]])

    if level == "top" and all(n in boxes for n in LANE_INSTANCES):
        clk = design.pins.get("clk")
        low, high = boxes["u_lane1"][3], boxes["u_lane2"][1]
        result.add("clk between u_lane1 and u_lane2", f"y {low / design.units:.0f} to "
                   f"{high / design.units:.0f}",
                   f"y {clk['y'] / design.units:.1f}" if clk and clk["y"] is not None else "none",
                   bool(clk) and clk["y"] is not None and low <= clk["y"] <= high)
        pclk = design.pins.get("pclk")
        west_end = boxes["u_lane0"][0]
        result.add("pclk at the south-west", f"x < {west_end / design.units:.0f}",
                   f"x {pclk['x'] / design.units:.1f}" if pclk and pclk["x"] is not None else "none",
                   bool(pclk) and pclk["x"] is not None and pclk["x"] < west_end)
        misplaced = 0
        for index, lane in enumerate(LANE_INSTANCES):
            for name, pin in signal_pins.items():
                if name.startswith(f"strip{index}_") and not (
                        boxes[lane][1] <= pin["y"] <= boxes[lane][3]):
                    misplaced += 1
        result.add("strip pins level with their lanes", "all", f"{misplaced} elsewhere",
                   misplaced == 0)


def check_scan(level, design, netlist, targets, result):
    comps = design.components
    scan = {c for c, v in comps.items() if re.match(r"sg13g2_sdf", v["master"])}
    flops = {c for c, v in comps.items() if re.match(r"sg13g2_df", v["master"])}
    plain = sorted(c for c in flops if "meta" not in c)
    result.add("flops left unscanned (synchronizer first stages excepted)", "none",
               len(plain), not plain)
    meta_scanned = sorted(c for c in scan if "meta" in c)
    result.add("synchronizer first stages scanned", "none", len(meta_scanned), not meta_scanned)

    on_chain = {}
    expected = targets["chains"]
    count = sum(len(v) for v in expected.values())
    found = 0
    for domain, chains in expected.items():
        lengths = []
        for chain in chains:
            members, end, problem = trace_chain(design, netlist, chain)
            if problem:
                result.add(f"scan chain {chain}", "scan_in to scan_out", problem, False)
                continue
            found += 1
            lengths.append(len(members))
            domains = {netlist.clock_root(c) for c in members}
            result.add(f"scan chain {chain} domain", domain, " ".join(sorted(map(str, domains))),
                       domains == {domain})
            last = members[-1] if members else ""
            result.add(f"scan chain {chain} last flop", "no synchronizer first stage",
                       last.replace("\\", "")[-40:], "meta" not in last)
            for c in members:
                on_chain[c] = on_chain.get(c, 0) + 1
        if lengths:
            limit = round(CHAIN_LENGTH_TARGET * (1 + CHAIN_LENGTH_OVER))
            result.add(f"{domain} chain lengths", f"<= {limit}, within 1 of each other",
                       " ".join(map(str, lengths)),
                       max(lengths) <= limit and max(lengths) - min(lengths) <= 1)
    result.add("scan chains of this level", count, found, found == count)
    missing = len(scan - set(on_chain))
    twice = sum(1 for v in on_chain.values() if v > 1)
    result.add("scan flops on no chain or on two", "none", missing + twice, missing + twice == 0)

    if level == "top":
        wrong = 0
        for chain in range(20):
            lane, bit = divmod(chain, 5)
            net = netlist.net_of.get(("PIN", f"scan_in[{chain}]"))
            loads = netlist.forward(net) if net else []
            if (f"u_lane{lane}", f"scan_in[{bit}]") not in loads:
                wrong += 1
        result.add("lane chains reach scan_in of their lane", "20 of 20", f"{20 - wrong} of 20",
                   wrong == 0)


def trace_chain(design, netlist, chain):
    net = netlist.net_of.get(("PIN", f"scan_in[{chain}]"))
    if net is None:
        return [], None, "scan_in port has no net"
    members = []
    seen = set()
    while True:
        loads = netlist.forward(net)
        nexts = [c for c, p in loads if p == "SCD"]
        out = [p for c, p in loads if c == "PIN" and p == f"scan_out[{chain}]"]
        if out and not nexts:
            return members, out[0], None
        if len(nexts) != 1:
            return members, None, f"{len(nexts)} scan inputs after {len(members)} flops"
        comp = nexts[0]
        if comp in seen:
            return members, None, "loop"
        seen.add(comp)
        members.append(comp)
        net = netlist.net_of.get((comp, "Q"))
        if net is None:
            return members, None, f"open Q at {comp}"


def check_clock_gates(design, netlist, result):
    gates = [c for c, v in design.components.items() if "lgcp" in v["master"]]
    enable = netlist.net_of.get(("PIN", "scan_en"))
    reached = {c for c, p in netlist.forward(enable) if p == "SCE"} if enable else set()
    unforced = [g for g in gates if g not in reached]
    result.add("clock gates with test enable on scan_en", f"{len(gates)} of {len(gates)}",
               f"{len(gates) - len(unforced)} of {len(gates)}", not unforced)
    unplaced = [g for g in gates if design.components[g]["status"] is None]
    result.add("clock gates placed", "all", f"{len(gates) - len(unplaced)} of {len(gates)}",
               not unplaced)

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--start")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--config")
    parser.add_argument("--pending", default=os.path.join("signoff", "pending"))
    args = parser.parse_args()

    pending = set()
    if os.path.exists(args.pending):
        for line in open(args.pending):
            words = line.split()
            if words and not words[0].startswith("#"):
                pending.add(words[0])

    masters = {}
    for path in args.lef:
        read_lef(path, masters)
    config = args.config or os.path.join("flow", args.level, "config.tcl")
    settings = read_settings(config)
    design = read_def(args.def_file)
    start_file = args.start or os.path.join(os.path.dirname(args.def_file), "2_scan_swap.def")
    start = read_def(start_file) if os.path.exists(start_file) else None

    result = Result(args.level, pending)
    print(f"floorplan check of {args.level}: {args.def_file}\n")
    check(args.level, design, start, masters, settings, result)
    misses = result.print()
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
