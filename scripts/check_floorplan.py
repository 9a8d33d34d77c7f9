#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py    Placed layout against floorplan and scan targets
# ----------------------------------------------------------------------------
"""Check a placed layout against its floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

ASAP7 = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
IHP = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "lef")

KITS = {
    "asap7": {
        "lefs": [os.path.join(ASAP7, "asap7_tech_1x_201209.lef")]
        + [os.path.join(ASAP7, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")],
        "layers": ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"],
        "signal_top": "M6",
        "supply_pins": {"M8", "M9"},
        "free_layer": "M7",
        "scan_flop": r"^SDFH",
        "scan_in": "SI",
        "scan_out": "QN",
        "lockup": r"^DLLx",
        "lockup_pins": ("D", "Q"),
        "passing": r"^(BUF|HB|INV)",
        "fill": r"^(FILLER|DECAP)",
    },
    "ihp": {
        "lefs": [os.path.join(IHP, "sg13g2_tech.lef"), os.path.join(IHP, "sg13g2_stdcell.lef")],
        "layers": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"],
        "signal_top": "Metal5",
        "supply_pins": {"TopMetal2"},
        "free_layer": None,
        "scan_flop": r"^sg13g2_sdfrbp",
        "scan_in": "SCD",
        "scan_out": "Q",
        "lockup": r"^sg13g2_dllrq",
        "lockup_pins": ("D", "Q"),
        "passing": r"^sg13g2_(buf|inv|dlygate)",
        "fill": r"^sg13g2_(fill|decap)",
    },
}

UTILIZATION = 0.62
RATIO = 1.25
PLACED_LIMIT = 0.80
CHAINS = 8
BALANCE = 0.10
SYNC_FIRST = r"_sync[./]stage1"
WIDE_TOPMETAL2 = 5.0
LANDING_PAD = 0.5


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef_sizes(paths):
    """Cell sizes in um and the site sizes from LEF files."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    name = words[1]
                elif words[0] == "SIZE" and name is not None:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def unescape(name):
    return name.replace("\\", "")


def statements(text):
    """Statements of a DEF section, one per '- ... ;'."""
    for part in re.split(r"\n\s*-\s", "\n" + text)[1:]:
        yield part.rsplit(";", 1)[0]


def section(text, name):
    match = re.search(rf"^{name}\b.*?$(.*?)^END {name}\b", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    design["name"] = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M).group(1)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = die

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, int(x), int(y), int(count_x), int(step_x)))
    design["rows"] = rows

    components = {}
    for body in statements(section(text, "COMPONENTS")):
        words = body.split()
        name, master = unescape(words[0]), words[1]
        placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        components[name] = (master, (int(placed.group(2)), int(placed.group(3))) if placed else None)
    design["components"] = components

    pins = {}
    for body in statements(section(text, "PINS")):
        name = unescape(body.split()[0])
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
        shapes = []
        if placed:
            px, py, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            for layer, x0, y0, x1, y1 in layers:
                cx, cy = (int(x0) + int(x1)) / 2, (int(y0) + int(y1)) / 2
                dx, dy = {"N": (cx, cy), "S": (-cx, -cy), "W": (-cy, cx), "E": (cy, -cx),
                          "FN": (-cx, cy), "FS": (cx, -cy), "FW": (cy, cx), "FE": (-cy, -cx)}[orient]
                shapes.append((layer, px + dx, py + dy))
        pins[name] = shapes
    design["pins"] = pins

    nets = {}
    for body in statements(section(text, "NETS")):
        words = body.split()
        name = unescape(words[0])
        members = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])]
        nets[name] = members
    design["nets"] = nets

    # A wire has two points, and a point followed by a name is a via
    wires = []
    segment = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\S+)?\s+\([^)]*\)\s*(\(|\S+)")
    for body in statements(section(text, "SPECIALNETS")):
        for layer, width, following in segment.findall(body):
            if following == "(":
                wires.append((layer, int(width)))
        for layer in re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", body):
            wires.append((layer, 0))
    design["special_wires"] = wires
    design["special_text"] = section(text, "SPECIALNETS")
    design["via_text"] = section(text, "VIAS")
    design["signal_text"] = section(text, "NETS")
    return design


def read_netlist_area(path, sizes):
    area = 0.0
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) in sizes:
                width, height = sizes[match.group(1)]
                area += width * height
    return area


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Verdict:
    def __init__(self, level=None, pending=None, pending_file=None):
        self.level = level
        self.pending = pending
        self.pending_file = pending_file
        self.failed = 0
        self.open = 0
        self.passed = set()

    def key(self, name):
        return f"{self.level}_{name.replace(' ', '_')}"

    def __call__(self, ok, name, text):
        listed = self.pending is not None and self.key(name) in self.pending
        note = f"  (open in {self.pending_file} as {self.key(name)})" if listed and not ok else ""
        print(f"{'PASS' if ok else 'FAIL'}  {name:<16} {text}{note}")
        if ok:
            self.passed.add(self.key(name))
        elif listed:
            self.open += 1
        else:
            self.failed += 1

    # A row left in the list under an item that passes is an error, as
    # in sign-off's own list.
    def stale(self):
        rows = sorted(self.passed & (self.pending or set()))
        for key in rows:
            print(f"FAIL  {key} is listed as open in {self.pending_file} but passes")
        self.failed += len(rows)


def read_pending(path):
    keys = set()
    with open(path) as rows:
        for line in rows:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def core_box(design):
    rows = design["rows"]
    ys = sorted({row[2] for row in rows})
    height = min(b - a for a, b in zip(ys, ys[1:])) if len(ys) > 1 else 0
    x0 = min(row[1] for row in rows)
    x1 = max(row[1] + row[3] * row[4] for row in rows)
    return x0, ys[0], x1, ys[-1] + height, rows[0][4]


def check_outline(design, verdict, sizes, netlist, fill=None):
    units = design["units"]
    dx0, dy0, dx1, dy1 = design["die"]
    width, height = dx1 - dx0, dy1 - dy0
    verdict(4 * width == 5 * height, "die ratio",
            f"{width / units:.3f} x {height / units:.3f} um, {width / height:.5f}")

    cx0, cy0, cx1, cy1, site = core_box(design)
    miss = abs((cx1 - cx0) - RATIO * (cy1 - cy0))
    verdict(miss <= site / 8 + 1, "core ratio",
            f"{(cx1 - cx0) / units:.3f} x {(cy1 - cy0) / units:.3f} um, off by {miss / units:.3f} um")

    left, right, bottom, top = cx0 - dx0, dx1 - cx1, cy0 - dy0, dy1 - cy1
    margins_ok = abs(left - right) <= 1 and abs(bottom - top) <= 1 and abs(left / bottom - RATIO) <= 0.005 * RATIO
    verdict(margins_ok, "margins",
            f"x {left / units:.3f}/{right / units:.3f} um, y {bottom / units:.3f}/{top / units:.3f} um, ratio {left / bottom:.4f}")

    core_area = (cx1 - cx0) * (cy1 - cy0) / units ** 2
    placed = 0.0
    for master, _ in design["components"].values():
        if master in sizes and not (fill and re.search(fill, master)):
            placed += sizes[master][0] * sizes[master][1]
    if netlist:
        synthesized = read_netlist_area(netlist, sizes)
        share = synthesized / core_area
        verdict(abs(share - UTILIZATION) <= 0.015, "utilization",
                f"synthesized cells fill {100 * share:.1f}% of the core, target {100 * UTILIZATION:.0f}%")
    share = placed / core_area
    verdict(UTILIZATION - 0.02 <= share <= PLACED_LIMIT, "placed fill",
            f"placed cells and taps fill {100 * share:.1f}% of the core, at most {100 * PLACED_LIMIT:.0f}%")


def ordered(pins, prefix, valid):
    bits = sorted((int(m.group(1)), name) for name in pins
                  for m in [re.fullmatch(re.escape(prefix) + r"\[(\d+)\]", name)] if m)
    return [valid] + [name for _, name in bits]


def pin_centre(design, name):
    shapes = design["pins"].get(name) or []
    if not shapes:
        return None
    layer, x, y = shapes[0]
    return x, y, layer


def check_pins(design, verdict):
    units = design["units"]
    dx0, dy0, dx1, dy1 = design["die"]
    pins = design["pins"]
    west = ordered(pins, "s_axis_tdata", "s_axis_tvalid")
    east = ordered(pins, "m_axis_tdata", "m_axis_tvalid")
    supply = {name for name in pins if name in ("VDD", "VSS")}
    south = [name for name in pins if name not in set(west) | set(east) | supply]

    tolerance = 0.5 * units
    sides = {"west": (west, lambda x, y: abs(x - dx0) <= tolerance),
             "east": (east, lambda x, y: abs(x - dx1) <= tolerance),
             "south": (south, lambda x, y: abs(y - dy0) <= tolerance)}
    for side, (names, on_edge) in sides.items():
        wrong = [name for name in names if not pin_centre(design, name) or not on_edge(*pin_centre(design, name)[:2])]
        verdict(not wrong, f"{side} side", f"{len(names)} pins" + (f", off the edge: {wrong[:5]}" if wrong else ""))

    heights = [pin_centre(design, name)[1] for name in west if pin_centre(design, name)]
    steps = [b - a for a, b in zip(heights, heights[1:])]
    even = len(set(steps)) == 1 and steps[0] > 0 if steps else False
    verdict(even, "west order", f"{len(heights)} pins north in bit order" +
            (f" at {steps[0] / units:.3f} um" if even else f", steps {sorted(set(steps))[:4]}"))
    middle = (heights[0] + heights[-1]) / 2 if heights else 0
    verdict(abs(middle - (dy0 + dy1) / 2) <= max(steps or [0]) / 2 + 1, "west centred",
            f"middle at {middle / units:.3f} um, die middle {(dy0 + dy1) / 2 / units:.3f} um")

    mirrored = [pin_centre(design, e)[1] for e in east if pin_centre(design, e)]
    bad = [east[k] for k, y in enumerate(mirrored) if k >= len(heights) or y != heights[k]]
    verdict(not bad, "east mirror", f"{len(mirrored)} pins at the heights of west pins 0 to {len(mirrored) - 1}" +
            (f", mismatched: {bad[:5]}" if bad else ""))

    clk = pin_centre(design, "clk")
    xs = sorted(pin_centre(design, name)[0] for name in south if pin_centre(design, name))
    pitch = min((b - a for a, b in zip(xs, xs[1:]) if b > a), default=units)
    centre = (dx0 + dx1) / 2
    verdict(clk is not None and abs(clk[0] - centre) <= pitch, "clk centre",
            f"clk at {clk[0] / units:.3f} um, south middle {centre / units:.3f} um" if clk else "clk has no pin")


def check_layers(design, verdict, config, setup):
    layers = config["layers"]
    top = config["signal_top"]
    with open(setup) as handle:
        text = handle.read()
    for kind in ("signal", "clock"):
        match = re.search(rf"^set\s+{kind}_layers\s+(\S+)-(\S+)", text, re.M)
        ok = bool(match) and match.group(1) in layers and match.group(2) in layers and \
            layers.index(match.group(2)) <= layers.index(top)
        verdict(ok, f"{kind} layers", f"{match.group(1)}-{match.group(2)}, top {top}" if match else "not set")

    high = [name for name, shapes in design["pins"].items() if name not in ("VDD", "VSS")
            for layer, _, _ in shapes if layers.index(layer) > layers.index(top)]
    verdict(not high, "signal pins", f"all on {layers[0]} to {top}" + (f", above: {high[:5]}" if high else ""))

    supply = {layer for name in ("VDD", "VSS") for layer, _, _ in design["pins"].get(name, [])}
    verdict(bool(supply) and supply <= config["supply_pins"], "supply pins",
            f"on {', '.join(sorted(supply))}, plan {', '.join(sorted(config['supply_pins']))}")

    signal_wires = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", design["signal_text"]))
    above = sorted(layer for layer in signal_wires if layer in layers and layers.index(layer) > layers.index(top))
    verdict(not above, "signal wires", "none above " + top if not above else f"on {above}")

    if config["free_layer"]:
        check_free_layer(design, verdict, config)
    else:
        check_wide_spacing(design, verdict)


def via_pads(design, layer):
    """Each via's shape on a layer, as a box about the via's origin."""
    pads = {}
    for body in statements(design["via_text"]):
        name = body.split()[0]
        rects = re.findall(rf"\+\s+RECT\s+{layer}\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        if rects:
            xs = [int(rect[k]) for rect in rects for k in (0, 2)]
            ys = [int(rect[k]) for rect in rects for k in (1, 3)]
            pads[name] = (min(xs), min(ys), max(xs), max(ys))
        rule = re.search(r"\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", body)
        if rule and layer in rule.groups():
            cut = [int(v) for v in re.search(r"CUTSIZE\s+(\d+)\s+(\d+)", body).groups()]
            spacing = re.search(r"CUTSPACING\s+(\d+)\s+(\d+)", body)
            spacing = [int(v) for v in spacing.groups()] if spacing else [0, 0]
            rowcol = re.search(r"ROWCOL\s+(\d+)\s+(\d+)", body)
            rows, cols = [int(v) for v in rowcol.groups()] if rowcol else (1, 1)
            enclosure = [int(v) for v in re.search(r"ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", body).groups()]
            ex, ey = enclosure[:2] if rule.group(1) == layer else enclosure[2:]
            half_x = (cols * cut[0] + (cols - 1) * spacing[0]) / 2 + ex
            half_y = (rows * cut[1] + (rows - 1) * spacing[1]) / 2 + ey
            pads[name] = (-half_x, -half_y, half_x, half_y)
    return pads


def placed_via_pads(design, layer):
    """Boxes of the supply grid's via pads on a layer, where the vias stand."""
    pads = via_pads(design, layer)
    boxes = []
    for x, y, via in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", design["special_text"]):
        if via in pads:
            x0, y0, x1, y1 = pads[via]
            boxes.append((int(x) + x0, int(y) + y0, int(x) + x1, int(y) + y1))
    return boxes


def check_free_layer(design, verdict, config):
    """The free layer holds only the landing pads of the grid's via stacks:
    each via's own shape there, and the short patches that the grid adds
    beside a via for minimum area."""
    free = config["free_layer"]
    units = design["units"]
    limit = LANDING_PAD * units
    boxes = placed_via_pads(design, free)
    wide_pads = [box for box in boxes if box[2] - box[0] > limit or box[3] - box[1] > limit]

    pieces = []
    segment = re.compile(rf"(?:ROUTED|NEW)\s+{free}\s+(\d+)(?:\s+\+\s+SHAPE\s+(\S+))?\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)")
    for width, shape, x0, y0, x1, y1 in segment.findall(design["special_text"]):
        half = int(width) / 2
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        pieces.append((shape, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    for rect in re.findall(rf"\+\s+RECT\s+{free}\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", design["special_text"]):
        x0, y0, x1, y1 = map(int, rect)
        pieces.append(("RECT", min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    polygons = len(re.findall(rf"\+\s+POLYGON\s+{free}\b", design["special_text"]))

    by_row = defaultdict(list)
    for box in boxes:
        by_row[box[1] // limit].append(box)
    wires = []
    for piece in pieces:
        _, x0, y0, x1, y1 = piece
        if piece[0] != "DRCFILL" or x1 - x0 > limit or y1 - y0 > limit:
            wires.append(piece)
            continue
        near = [b for row in range(int(y0 // limit) - 1, int(y1 // limit) + 2) for b in by_row.get(row, [])]
        if not any(x0 <= b[2] and b[0] <= x1 and y0 <= b[3] and b[1] <= y1 for b in near):
            wires.append(piece)
    ok = not wires and not wide_pads and not polygons
    text = f"{len(boxes)} via pads and {len(pieces) - len(wires)} patches on {free}, each {LANDING_PAD:g} um at most"
    if wires:
        shape, x0, y0, x1, y1 = wires[0]
        text += (f", {len(wires)} other shapes, first {shape} from ({x0 / units:.3f}, {y0 / units:.3f}) "
                 f"to ({x1 / units:.3f}, {y1 / units:.3f}) um")
    if wide_pads:
        text += f", {len(wide_pads)} pads over {LANDING_PAD:g} um"
    if polygons:
        text += f", {polygons} polygons"
    verdict(ok, f"{free} free", text)


def check_wide_spacing(design, verdict):
    """Parallel TopMetal2 lines wider than 5 um keep 5 um apart."""
    units = design["units"]
    lines = []
    for match in re.finditer(r"(?:ROUTED|NEW)\s+TopMetal2\s+(\d+)\s+(?:\+\s+SHAPE\s+\S+\s+)?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)",
                             design["special_text"]):
        width, x0, y0, x1, y1 = match.groups()
        width = int(width)
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        lines.append((width, min(y0, y1), max(y0, y1), min(x0, x1), max(x0, x1)))
    close = 0
    wide = [line for line in lines if line[0] > WIDE_TOPMETAL2 * units]
    for width, y0, y1, x0, x1 in wide:
        for other in lines:
            if other[1:] == (y0, y1, x0, x1):
                continue
            gap = abs(other[1] - y0) - (width + other[0]) / 2
            if gap < WIDE_TOPMETAL2 * units and other[4] > x0 and other[3] < x1:
                close += 1
    verdict(close == 0, "TopMetal2 gaps",
            f"{len(lines)} lines, {len(wide)} wider than {WIDE_TOPMETAL2:g} um, {close} closer than {WIDE_TOPMETAL2:g} um")


def trace_chains(design, config):
    components = design["components"]
    by_pin = defaultdict(list)
    for net, members in design["nets"].items():
        for inst, pin in members:
            by_pin[(inst, pin)].append(net)
    net_of = {key: nets[0] for key, nets in by_pin.items()}
    scan_flop = re.compile(config["scan_flop"])
    lockup = re.compile(config["lockup"])
    passing = re.compile(config["passing"])

    def next_stop(net, chain):
        """The scan input, lockup or port that a chain's net leads to,
        through buffers and inverters."""
        seen = set()
        frontier = [net]
        for _ in range(12):
            following = []
            for current in frontier:
                if current in seen:
                    continue
                seen.add(current)
                for inst, pin in design["nets"].get(current, []):
                    if inst == "PIN" and pin == f"scan_out[{chain}]":
                        return ("port", pin)
                    master = components.get(inst, ("", None))[0]
                    if pin == config["scan_in"] and scan_flop.search(master):
                        return ("flop", inst)
                    if pin == config["lockup_pins"][0] and lockup.search(master):
                        return ("lockup", inst)
                    if passing.search(master) and pin != "Y" and pin != "X":
                        for out in ("Y", "X"):
                            if (inst, out) in net_of:
                                following.append(net_of[(inst, out)])
            frontier = following
        return None

    chains = []
    for chain in range(CHAINS):
        start = [net for net, members in design["nets"].items() if ("PIN", f"scan_in[{chain}]") in members]
        flops, lockups, last, broken = 0, 0, None, None
        handovers = []
        net = start[0] if start else None
        visited = set()
        while net is not None:
            stop = next_stop(net, chain)
            if stop is None:
                broken = f"stops after {last or 'scan_in'}"
                break
            kind, name = stop
            if kind == "port":
                break
            if name in visited:
                broken = f"loops at {name}"
                break
            visited.add(name)
            if kind == "flop":
                flops += 1
                last = name
                net = net_of.get((name, config["scan_out"]))
            else:
                lockups += 1
                handovers.append(last)
                net = net_of.get((name, config["lockup_pins"][1]))
            if net is None:
                broken = f"open after {name}"
        if not start:
            broken = "scan_in has no net"
        chains.append((flops, lockups, last, broken, handovers))
    return chains


# Spare cells, named by group and type, and their groups' tie nets
SPARE = re.compile(r"^spare_g(\d+)_(\w+)_\d+$")
SPARE_TIE = re.compile(r"^spare_g\d+_tie$")


def spare_flops(design, config):
    """Spare flip-flops: every connected pin, the scan input among them, is on
    their group's tie net, and only the outputs are open."""
    tied, loose = {}, set()
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            spare = SPARE.match(inst)
            if spare and spare.group(2) == "dff":
                if SPARE_TIE.match(net):
                    tied.setdefault(inst, set()).add(pin)
                else:
                    loose.add(inst)
    return {inst for inst, pins in tied.items() if inst not in loose and config["scan_in"] in pins}


def check_scan(design, verdict, config):
    chains = trace_chains(design, config)
    scan_flop = re.compile(config["scan_flop"])
    spares = spare_flops(design, config)
    total = sum(1 for name, (master, _) in design["components"].items()
                if scan_flop.search(master) and name not in spares)
    for index, (flops, lockups, last, broken, _) in enumerate(chains):
        verdict(broken is None, f"chain {index}",
                f"{flops} flops, {lockups} lockups, last {last}" + (f", {broken}" if broken else ""))
    lengths = [chain[0] for chain in chains]
    longest = max(lengths) if lengths else 0
    spread = (longest - min(lengths)) / longest if longest else 1.0
    verdict(spread <= BALANCE, "chain balance",
            f"lengths {min(lengths)} to {longest}, {100 * spread:.1f}% apart, at most {100 * BALANCE:.0f}%")
    verdict(sum(lengths) == total, "chain cover", f"{sum(lengths)} of {total} scan flops in the chains"
            + (f", {len(spares)} spare flip-flops with tied inputs left out" if spares else ""))
    ends = [name for chain in chains for name in [chain[2], *chain[4]] if name and re.search(SYNC_FIRST, name)]
    verdict(not ends, "chain ends",
            "no chain or clock group ends on a synchronizer's first stage" if not ends else f"{ends}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("--top", help="top module, default the level")
    parser.add_argument("--kit", required=True, choices=sorted(KITS))
    parser.add_argument("--def", dest="def_file", help="placed DEF, default build/LEVEL/3_place.def")
    parser.add_argument("--netlist", help="synthesized netlist, default build/LEVEL/synth/netlist.v")
    parser.add_argument("--setup", help="layout settings, default flow/LEVEL/setup.tcl")
    parser.add_argument("--pending", help="open items (signoff/pending): a failing item listed there as "
                        "LEVEL_ITEM does not fail the run")
    args = parser.parse_args()

    config = KITS[args.kit]
    top = args.top or args.level
    def_file = args.def_file or os.path.join("build", args.level, "3_place.def")
    netlist = args.netlist or os.path.join("build", args.level, "synth", "netlist.v")
    setup = args.setup or os.path.join("flow", args.level, "setup.tcl")

    sizes = read_lef_sizes(config["lefs"])
    design = read_def(def_file)
    if design["name"] != top:
        raise SystemExit(f"{def_file}: design {design['name']}, not {top}")
    verdict = Verdict(args.level, read_pending(args.pending) if args.pending else None, args.pending)
    check_outline(design, verdict, sizes, netlist if os.path.exists(netlist) else None, config["fill"])
    check_pins(design, verdict)
    check_layers(design, verdict, config, setup)
    check_scan(design, verdict, config)

    if args.pending:
        verdict.stale()
    print(f"{args.level}: {verdict.failed} checks failed" + (f", {verdict.open} more open" if verdict.open else ""))
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())
