#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_layout.py    Final layout against the plan's own targets
# ----------------------------------------------------------------------------
"""Check a final layout against the plan's own targets."""

import argparse
import math
import os
import re
import sys
from collections import defaultdict

import numpy

from check_floorplan import (KITS, LANDING_PAD, SPARE, Verdict, check_free_layer, check_outline, check_pins,
                             placed_via_pads, read_def, read_lef_sizes, section, statements, unescape)

SLVT_SHARE = 0.35
SLVT_SUFFIX = "_SL"
PHYSICAL = r"^(FILLER|DECAP|TAPCELL)"

TOPMETAL2 = (134, 0)
TOPMETAL2_FILL = (134, 22)
WIDE_LINE = 5.0
WIDE_SPACE = 5.0
PARALLEL_RUN = 50.0

SUPPLY = {"VDD": "POWER", "VSS": "GROUND"}

SPARE_REACH   = 15.0
SPARE_GRID    = 0.5
SPARE_TIES    = {"tielo"}

FILL_INSET    = 0.42
FILL_CLEAR    = 0.42
FILLER_SPACE  = 3.0

LEF_HEADER   = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
LEF_BLOCKS   = {"UNITS", "PROPERTYDEFINITIONS"}
MACRO_FIELDS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ",
                "PROPERTY", "FIXEDMASK"}
PIN_FIELDS   = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY"}
NUMBER       = re.compile(r"-?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?")

DEF_LAYER  = re.compile(r"\+\s+LAYER\s+(\S+)\s+(?:(?:MASK|SPACING|DESIGNRULEWIDTH)\s+\d+\s+)*"
                        r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DEF_PLACED = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
DEF_FILL   = re.compile(r"-\s+LAYER\s+(\S+)(?:\s+\+\s+MASK\s+\d+)?(?:\s+\+\s+OPC)?"
                        r"((?:\s+RECT\s+\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;")
DEF_RECT   = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ORIENT     = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
              "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
              "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
              "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

class Abstract:
    """Size, pins and obstructions of a LEF abstract, in the DEF's database
    units. Every statement that is not read is listed in unread."""

    def __init__(self, path, units):
        self.units = units
        self.tokens = []
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split("#", 1)[0].replace(";", " ; ").split()
                self.tokens += [(word, number) for word in words]
        self.position = 0
        self.line = 0
        self.macros = []
        self.size = None
        self.pins = {}
        self.obstructions = []
        self.unread = []
        try:
            self.read_library()
        except EOFError:
            self.unread.append((self.line, "end of file inside a statement"))

    def take(self):
        if self.position >= len(self.tokens):
            raise EOFError
        word, self.line = self.tokens[self.position]
        self.position += 1
        return word

    def statement(self):
        words = []
        while (word := self.take()) != ";":
            words.append(word)
        return words

    def skip(self, first, words=None):
        line = self.line
        words = self.statement() if words is None else words
        self.unread.append((line, " ".join([first] + words)[:60]))

    def dbu(self, text):
        return round(float(text) * self.units)

    def read_library(self):
        while self.position < len(self.tokens):
            word = self.take()
            if word == "MACRO":
                self.read_macro(self.take())
            elif word in LEF_HEADER:
                self.statement()
            elif word in LEF_BLOCKS:
                while self.take() != "END" or self.take() != word:
                    pass
            elif word == "END":
                name = self.take()
                if name == "LIBRARY":
                    return
                self.unread.append((self.line, f"END {name}"))
            else:
                self.skip(word)

    def read_macro(self, name):
        self.macros.append(name)
        while (word := self.take()) != "END":
            if word == "PIN":
                self.read_pin(self.take())
            elif word == "OBS":
                self.read_shapes(self.obstructions)
            elif word in MACRO_FIELDS:
                words = self.statement()
                if word == "SIZE":
                    if len(words) == 3 and words[1] == "BY" and NUMBER.fullmatch(words[0]) and NUMBER.fullmatch(words[2]):
                        self.size = (self.dbu(words[0]), self.dbu(words[2]))
                    else:
                        self.skip(word, words)
                elif word == "ORIGIN" and not (len(words) == 2 and all(NUMBER.fullmatch(w) and float(w) == 0 for w in words)):
                    # The shapes would have to move by the origin, which no
                    # writer of the flow asks for.
                    self.skip(word, words)
            else:
                self.skip(word)
        if self.take() != name:
            self.unread.append((self.line, f"END of macro {name} misnamed"))

    def read_pin(self, name):
        if name in self.pins:
            self.unread.append((self.line, f"second PIN {name}"))
        pin = self.pins[name] = {"use": None, "shapes": []}
        while (word := self.take()) != "END":
            if word == "PORT":
                self.read_shapes(pin["shapes"])
            elif word in PIN_FIELDS or word.startswith("ANTENNA"):
                words = self.statement()
                if word == "USE":
                    pin["use"] = words[0] if words else None
            else:
                self.skip(word)
        if self.take() != name:
            self.unread.append((self.line, f"END of pin {name} misnamed"))

    def read_shapes(self, shapes):
        """LAYER and RECT statements of a PORT or OBS, to its END."""
        layer = None
        while (word := self.take()) != "END":
            line = self.line
            words = self.statement()
            if word == "LAYER" and len(words) == 1:
                layer = words[0]
            elif word == "RECT" and layer and len(words) == 4 and all(NUMBER.fullmatch(w) for w in words):
                x0, y0, x1, y1 = (self.dbu(w) for w in words)
                shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            elif word != "CLASS":
                self.unread.append((line, " ".join([word] + words)[:60]))


def read_def_pins(path, origin):
    """Pin shapes of a DEF as boxes from the die's lower left corner, and
    the pins whose shapes were not read."""
    with open(path) as handle:
        text = handle.read()
    pins, unread = {}, []
    for body in statements(section(text, "PINS")):
        name = unescape(body.split()[0])
        use = re.search(r"\+\s+USE\s+(\S+)", body)
        groups = re.split(r"\+\s+PORT\b", body)
        shapes = []
        for group in groups[1:] or groups:
            boxes = DEF_LAYER.findall(group)
            placed = DEF_PLACED.search(group)
            if len(boxes) != len(re.findall(r"\+\s+LAYER\b", group)) or re.search(r"\+\s+(POLYGON|VIA)\b", group) \
                    or not boxes or not placed or placed.group(3) not in ORIENT:
                unread.append(name)
                continue
            px, py = int(placed.group(1)) - origin[0], int(placed.group(2)) - origin[1]
            turn = ORIENT[placed.group(3)]
            for layer, *corners in boxes:
                x0, y0, x1, y1 = map(int, corners)
                (ax, ay), (bx, by) = turn(x0, y0), turn(x1, y1)
                shapes.append((layer, (px + min(ax, bx), py + min(ay, by), px + max(ax, bx), py + max(ay, by))))
        pins[name] = {"use": use.group(1) if use else None, "shapes": shapes}
    return pins, unread


def read_fills(path, origin):
    """Fill rectangles of a DEF by layer, as boxes from the die's lower left
    corner, with the count that the FILLS section declares (None without
    the section) and its lines that were not read."""
    with open(path) as handle:
        text = handle.read()
    fills, unread = defaultdict(list), []
    header = re.search(r"^FILLS\s+(\d+)\s*;\s*$(.*?)^END FILLS\b", text, re.S | re.M)
    if not header:
        return None, fills, unread
    for line in header.group(2).splitlines():
        line = line.strip()
        if not line:
            continue
        match = DEF_FILL.fullmatch(line)
        if not match:
            unread.append(line[:60])
            continue
        for corners in DEF_RECT.findall(match.group(2)):
            x0, y0, x1, y1 = map(int, corners)
            fills[match.group(1)].append((min(x0, x1) - origin[0], min(y0, y1) - origin[1],
                                          max(x0, x1) - origin[0], max(y0, y1) - origin[1]))
    return int(header.group(1)), fills, unread


def read_spacings(path, layers):
    """Minimum spacing of each layer in um, from SPACING or the first entry
    of SPACINGTABLE in the kit's technology LEF."""
    with open(path) as lef:
        text = lef.read()
    spacings = {}
    for layer in layers:
        block = re.search(rf"^LAYER {re.escape(layer)}\s*$(.*?)^END {re.escape(layer)}\s*$", text, re.S | re.M)
        if not block:
            continue
        single = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", block.group(1), re.M)
        table = re.search(r"^\s*SPACINGTABLE\b.*?\bWIDTH\s+[\d.]+\s+([\d.]+)", block.group(1), re.S | re.M)
        if single or table:
            spacings[layer] = float((single or table).group(1))
    return spacings


def grid_pads(design, layer):
    """Bounding boxes of the supply grid's shapes on a layer at each via
    stack: the vias' own pads and the short patches beside them."""
    units = design["units"]
    limit = LANDING_PAD * units
    boxes = placed_via_pads(design, layer)
    patch = re.compile(rf"(?:ROUTED|NEW)\s+{layer}\s+(\d+)\s+\+\s+SHAPE\s+DRCFILL\s+"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)")
    for width, x0, y0, x1, y1 in patch.findall(design["special_text"]):
        # A patch ends at its points, as the database and the GDS draw it,
        # without the half width that a path of the signal nets adds.
        half = int(width) / 2
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        across_x, across_y = (half, 0) if x0 == x1 else (0, half)
        box = (min(x0, x1) - across_x, min(y0, y1) - across_y, max(x0, x1) + across_x, max(y0, y1) + across_y)
        if box[2] - box[0] <= limit and box[3] - box[1] <= limit:
            boxes.append(box)
    return merge_touching(boxes)


def merge_touching(boxes):
    """Bounding boxes of the groups of boxes that overlap or touch."""
    if not boxes:
        return []
    parent = list(range(len(boxes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    step = max(max(box[2] - box[0], box[3] - box[1]) for box in boxes) + 1
    cells = defaultdict(list)
    for index, box in enumerate(boxes):
        for cx in range(math.floor(box[0] / step), math.floor(box[2] / step) + 1):
            for cy in range(math.floor(box[1] / step), math.floor(box[3] / step) + 1):
                for other in cells[cx, cy]:
                    near = boxes[other]
                    if box[0] <= near[2] and near[0] <= box[2] and box[1] <= near[3] and near[1] <= box[3]:
                        parent[root(index)] = root(other)
                cells[cx, cy].append(index)
    groups = {}
    for index, box in enumerate(boxes):
        key = root(index)
        group = groups.get(key, box)
        groups[key] = (min(group[0], box[0]), min(group[1], box[1]), max(group[2], box[2]), max(group[3], box[3]))
    return list(groups.values())


def uncovered(boxes, outline):
    """Area of an outline that no box covers, and the first gap found."""
    ox0, oy0, ox1, oy1 = outline
    clipped = [(max(b[0], ox0), max(b[1], oy0), min(b[2], ox1), min(b[3], oy1)) for b in boxes]
    clipped = [b for b in clipped if b[0] < b[2] and b[1] < b[3]]
    xs = sorted({ox0, ox1} | {b[0] for b in clipped} | {b[2] for b in clipped})
    area, first = 0, None
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in clipped if b[0] <= left and b[2] >= right)
        reach = oy0
        for bottom, top in spans + [(oy1, oy1)]:
            if bottom > reach:
                area += (right - left) * (bottom - reach)
                first = first or (left, reach, right, bottom)
            reach = max(reach, top)
    return area, first


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_vt_mix(design, verdict):
    cells = [master for master, _ in design["components"].values() if not re.search(PHYSICAL, master)]
    slvt = sum(1 for master in cells if master.endswith(SLVT_SUFFIX))
    share = slvt / len(cells) if cells else 1.0
    verdict(bool(cells) and share <= SLVT_SHARE, "SLVT share",
            f"{slvt} of {len(cells)} cells, {100 * share:.1f}%, at most {100 * SLVT_SHARE:.0f}%")


def core_points(design, sizes):
    """Points of the rows on a grid no coarser than SPARE_GRID, in database
    units, and the grid's pitch in um."""
    units = design["units"]
    rects = []
    for site, x, y, count, step in design["rows"]:
        rects.append((x, y, x + count * step, y + round(sizes[site][1] * units)))
    rects = numpy.array(rects, dtype=float)
    x0, y0 = rects[:, 0].min(), rects[:, 1].min()
    x1, y1 = rects[:, 2].max(), rects[:, 3].max()
    columns = max(1, math.ceil((x1 - x0) / units / SPARE_GRID))
    lines = max(1, math.ceil((y1 - y0) / units / SPARE_GRID))
    xs, ys = numpy.meshgrid(numpy.linspace(x0, x1, columns + 1), numpy.linspace(y0, y1, lines + 1))
    points = numpy.column_stack([xs.ravel(), ys.ravel()])
    inside = numpy.zeros(len(points), dtype=bool)
    for rx0, ry0, rx1, ry1 in rects:
        inside |= (points[:, 0] >= rx0) & (points[:, 0] <= rx1) & (points[:, 1] >= ry0) & (points[:, 1] <= ry1)
    pitch = max((x1 - x0) / columns, (y1 - y0) / lines) / units
    return points[inside], pitch


def farthest(points, centres):
    """The point farthest from its nearest centre, and that distance."""
    best, where = -1.0, None
    chunk = max(1, 4_000_000 // len(centres))
    for start in range(0, len(points), chunk):
        block = points[start:start + chunk]
        nearest = ((block[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2).min(axis=1)
        index = int(nearest.argmax())
        if nearest[index] > best:
            best, where = float(nearest[index]), block[index]
    return math.sqrt(best), where


def check_spares(design, verdict, sizes, expected, reach):
    """Spare cells by type and group, and how far any point of the core
    lies from the nearest spare of each type."""
    units = design["units"]
    counts, centres, groups, unplaced, unsized = defaultdict(int), defaultdict(list), set(), [], set()
    for name, (master, placed) in design["components"].items():
        match = SPARE.match(name)
        if not match:
            continue
        groups.add(match.group(1))
        counts[match.group(2)] += 1
        if placed is None:
            unplaced.append(name)
        elif master not in sizes:
            unsized.add(master)
        else:
            # Cells in rows are never turned by a quarter, so the box is the
            # master's size from the placed corner
            width, height = sizes[master]
            centres[match.group(2)].append((placed[0] + width * units / 2, placed[1] + height * units / 2))
    if not groups and expected is None:
        return

    # Count
    total = sum(counts.values())
    text = f"{total} in {len(groups)} groups" + "".join(f", {kind} {counts[kind]}" for kind in sorted(counts))
    text += f", {expected} expected" if expected is not None else ", no expected count given (--spares)"
    if unplaced:
        text += f", {len(unplaced)} unplaced, first {unplaced[0]}"
    if unsized:
        text += f", masters without a LEF size: {sorted(unsized)}"
    verdict(total == expected and not unplaced and not unsized, "spare cells", text)
    if not centres:
        return

    # Distance from the core
    missing = sorted({row[0] for row in design["rows"]} - set(sizes))
    if not design["rows"] or missing:
        verdict(False, "spare reach", f"no rows, or sites without a LEF size: {missing}")
        return
    points, pitch = core_points(design, sizes)
    for kind in sorted(set(centres) - SPARE_TIES):
        distance, (x, y) = farthest(points, numpy.array(centres[kind]))
        distance /= units
        verdict(distance <= reach, f"spare {kind}",
                f"{len(centres[kind])} cells, core within {distance:.2f} um of one, at most {reach:g} um, "
                f"farthest point ({x / units:.2f}, {y / units:.2f}) um, sampled every {pitch:.2f} um "
                f"so to within {pitch / math.sqrt(2):.2f} um")


def check_topmetal2(gds, top_name, verdict, fill_count=None):
    """TM2.bR: lines wider than 5 um keep 5 um from any TopMetal2 that runs
    beside them for over 50 um. The fill is judged with the drawing, and
    given a count from the DEF, the GDS must hold as many fill shapes."""
    import klayout.db as db

    options = db.LoadLayoutOptions()
    options.layer_map.map(db.LayerInfo(*TOPMETAL2), 0)
    options.layer_map.map(db.LayerInfo(*TOPMETAL2_FILL), 1)
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(gds, options)
    top = layout.cell(top_name)
    index = layout.find_layer(db.LayerInfo(*TOPMETAL2))
    if top is None or index is None:
        verdict(False, "TopMetal2 gaps", f"no cell {top_name} or no layer {TOPMETAL2[0]}/{TOPMETAL2[1]} in {gds}")
        return

    # Drawing and fill
    metal = db.Region(top.begin_shapes_rec(index))
    fill_index = layout.find_layer(db.LayerInfo(*TOPMETAL2_FILL))
    fill = db.Region(top.begin_shapes_rec(fill_index)) if fill_index is not None else db.Region()
    metal += fill
    metal.merge()

    half = round(WIDE_LINE / 2 / layout.dbu)
    wide = metal.sized(-half).sized(half)
    # Shielding stays off, because each wide line is in both inputs and its
    # own edge would otherwise hide it from its neighbour.
    pairs = metal.separation_check(wide, round(WIDE_SPACE / layout.dbu),
                                   metrics=db.Metrics.Projection,
                                   min_projection=round(PARALLEL_RUN / layout.dbu) + 1,
                                   shielded=False)
    places = sorted({(pair.bbox().left, pair.bbox().bottom) for pair in pairs.each()})

    text = (f"{metal.count()} shapes with {fill.count()} fill shapes of {TOPMETAL2_FILL[0]}/{TOPMETAL2_FILL[1]}"
            + (f" ({fill_count} in the DEF)" if fill_count is not None else "")
            + f", {wide.count()} wider than {WIDE_LINE:g} um, "
            f"{len(places)} closer than {WIDE_SPACE:g} um along over {PARALLEL_RUN:g} um")
    if places:
        x, y = places[0]
        text += f", first at ({x * layout.dbu:.2f}, {y * layout.dbu:.2f}) um"
    matched = fill_count is None or fill.count() == fill_count
    verdict(metal.count() > 0 and not places and matched, "TopMetal2 gaps", text)


def edge_place(box, width, height):
    """Die edge that a pin shape touches, and its centre along that edge in
    half database units."""
    x0, y0, x1, y1 = box
    touched = [side for side, touches in (("west", x0 <= 0), ("east", x1 >= width),
                                           ("south", y0 <= 0), ("north", y1 >= height)) if touches]
    side = touched[0] if len(touched) == 1 else ("inside" if not touched else "corner")
    return side, (y0 + y1 if side in ("west", "east") else x0 + x1)


def check_abstract(design, verdict, config, top, lef_path, def_path):
    """The LEF abstract against the final DEF: size, pins and the layers
    that it closes or leaves open."""
    if not os.path.exists(lef_path):
        verdict(False, "input", f"{lef_path} is missing")
        return None
    units = design["units"]
    dx0, dy0, dx1, dy1 = design["die"]
    width, height = dx1 - dx0, dy1 - dy0
    abstract = Abstract(lef_path, units)
    def_pins, def_unread = read_def_pins(def_path, (dx0, dy0))

    # Reading
    layers = sorted({layer for layer, _ in abstract.obstructions})
    text = (f"{os.path.basename(lef_path)}: macro {', '.join(abstract.macros) or 'missing'}, "
            f"{len(abstract.pins)} pins, obstructions on {len(layers)} layers, {len(def_pins)} pins in the DEF")
    if abstract.unread:
        line, words = abstract.unread[0]
        text += f", not read: {len(abstract.unread)} statements, first at line {line}: {words}"
    if def_unread:
        text += f", DEF pins not read: {def_unread[:3]}"
    verdict(abstract.macros == [top] and not abstract.unread and not def_unread and def_pins,
            "LEF parse", text)

    # Size
    if abstract.size:
        verdict(abstract.size == (width, height), "LEF size",
                f"{abstract.size[0] / units:.3f} x {abstract.size[1] / units:.3f} um, "
                f"die {width / units:.3f} x {height / units:.3f} um")
    else:
        verdict(False, "LEF size", "no SIZE read")

    # Signal pins
    signals = {name for name in def_pins if name not in SUPPLY}
    drawn = {name for name in abstract.pins if name not in SUPPLY}
    missing, extra = sorted(signals - drawn), sorted(drawn - signals)
    text = f"{len(signals & drawn)} of {len(signals)} signal pins of the DEF"
    if missing:
        text += f", missing: {missing[:5]}"
    if extra:
        text += f", not in the DEF: {extra[:5]}"
    verdict(signals and not missing and not extra, "LEF pin set", text)

    wrong = {"layers": [], "sides": [], "offsets": []}
    for name in sorted(signals & drawn):
        places = []
        for pin in (def_pins[name], abstract.pins[name]):
            places.append(sorted((*edge_place(box, width, height), layer) for layer, box in pin["shapes"]))
        ours, theirs = places
        if sorted(p[2] for p in ours) != sorted(p[2] for p in theirs):
            wrong["layers"].append((name, sorted({p[2] for p in ours}), sorted({p[2] for p in theirs})))
        elif [p[0] for p in ours] != [p[0] for p in theirs]:
            wrong["sides"].append((name, sorted({p[0] for p in ours}), sorted({p[0] for p in theirs})))
        elif any(abs(a[1] - b[1]) > 2 for a, b in zip(ours, theirs)):
            a, b = next((a, b) for a, b in zip(ours, theirs) if abs(a[1] - b[1]) > 2)
            wrong["offsets"].append((name, f"{a[1] / 2 / units:.3f} um along the {a[0]} edge", f"{b[1] / 2 / units:.3f} um"))
    for kind, pins in wrong.items():
        text = f"{len(signals & drawn) - len(pins)} pins as in the DEF" + (" to one database unit" if kind == "offsets" else "")
        if pins:
            name, ours, theirs = pins[0]
            text += f", {len(pins)} differ, first {name}: {ours} in the DEF, {theirs} in the LEF"
        verdict(signals & drawn and not pins, f"LEF pin {kind}", text)

    # Supply pins
    allowed = config["supply_pins"]
    problems = []
    for name, use in SUPPLY.items():
        pin = abstract.pins.get(name)
        if pin is None or name not in def_pins:
            problems.append(f"{name} missing from the {'LEF' if pin is None else 'DEF'}")
            continue
        on = {layer for layer, _ in pin["shapes"]}
        if pin["use"] != use:
            problems.append(f"{name} USE {pin['use']}")
        if on != allowed:
            problems.append(f"{name} on {', '.join(sorted(on)) or 'no layer'}")
        if set(pin["shapes"]) != set(def_pins[name]["shapes"]):
            problems.append(f"{name} shapes differ from the DEF")
    text = f"VDD POWER and VSS GROUND on {', '.join(sorted(allowed))} as in the DEF"
    verdict(not problems, "LEF supply", text if not problems else ", ".join(problems))

    # Closed layers
    outline = (0, 0, width, height)
    top = config["layers"].index(config["signal_top"])
    closed = config["layers"][:top + 1]
    spacings = read_spacings(config["lefs"][0], closed)
    for layer in closed:
        boxes = [box for name, box in abstract.obstructions if name == layer]
        gap, _ = uncovered(boxes, outline)
        text = f"{100 * (1 - gap / (width * height)):.2f}% of the macro under {len(boxes)} rectangle" + "s" * (len(boxes) != 1)
        if not gap:
            verdict(bool(boxes), f"{layer} closed", text)
            continue

        # Openings are allowed only where the writer cuts a pin free, within
        # the layer's minimum spacing of the pin.
        clear = round(spacings.get(layer, 0) * units)
        cutouts = [(x0 - clear, y0 - clear, x1 + clear, y1 + clear) for pin in def_pins.values()
                   for name, (x0, y0, x1, y1) in pin["shapes"] if name == layer]
        away, first = uncovered(boxes + cutouts, outline)
        text += f", {gap / units ** 2:.3f} um2 open"
        if layer not in spacings:
            text += f", no minimum spacing of {layer} read from {os.path.basename(config['lefs'][0])}"
        text += f", {(gap - away) / units ** 2:.3f} um2 of it within {clear / units:g} um of {len(cutouts)} pin shapes"
        if away:
            text += (f", {away / units ** 2:.3f} um2 away from pins, first from ({first[0] / units:.3f}, "
                     f"{first[1] / units:.3f}) to ({first[2] / units:.3f}, {first[3] / units:.3f}) um")
        verdict(not away and layer in spacings, f"{layer} closed", text)

    # Open layer
    if config["free_layer"]:
        check_open_layer(design, verdict, config["free_layer"], abstract, outline)
    return abstract


def check_open_layer(design, verdict, layer, abstract, outline):
    """Only the grid's landing pads obstruct the layer: no obstruction is
    larger than the largest pad that the DEF draws there."""
    units = design["units"]
    pads = grid_pads(design, layer)
    boxes = [box for name, box in abstract.obstructions if name == layer]
    if not boxes:
        verdict(True, f"{layer} open", "no rectangles")
        return
    if not pads:
        verdict(False, f"{layer} open", f"{len(boxes)} rectangles, and the DEF has no landing pads to bound them")
        return
    pad_x = max(pad[2] - pad[0] for pad in pads)
    pad_y = max(pad[3] - pad[1] for pad in pads)
    over = [box for box in boxes if box[2] - box[0] > pad_x or box[3] - box[1] > pad_y]
    largest = max(boxes, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
    area = outline[2] * outline[3] - uncovered(boxes, outline)[0]
    text = (f"{len(boxes)} rectangles, largest {(largest[2] - largest[0]) / units:.3f} x "
            f"{(largest[3] - largest[1]) / units:.3f} um, pads at most {pad_x / units:.3f} x {pad_y / units:.3f} um, "
            f"{area / units ** 2:.2f} um2 obstructed ({100 * area / (outline[2] * outline[3]):.2f}% of the macro)")
    if over:
        text += f", {len(over)} larger than a pad, first at ({over[0][0] / units:.3f}, {over[0][1] / units:.3f}) um"
    verdict(not over, f"{layer} open", text)


def uncovered_boxes(abstract, layer, boxes, margin):
    """Boxes that, grown by the margin, do not lie inside the union of the
    abstract's obstructions on the layer."""
    import klayout.db as db

    cover = db.Region()
    for name, box in abstract.obstructions:
        if name == layer:
            cover.insert(db.Box(*box))
    grown = db.Region()
    grown.merged_semantics = False
    for x0, y0, x1, y1 in boxes:
        grown.insert(db.Box(x0 - margin, y0 - margin, x1 + margin, y1 + margin))
    outside = [polygon.bbox() for polygon in grown.not_inside(cover).each()]
    return sorted((box.left + margin, box.bottom + margin, box.right - margin, box.top - margin) for box in outside)


def fill_place(layer, box, units):
    return (f"{layer} from ({box[0] / units:.3f}, {box[1] / units:.3f}) "
            f"to ({box[2] / units:.3f}, {box[3] / units:.3f}) um")


def check_fill_read(verdict, config, fills):
    declared, shapes, unread = fills
    count = sum(len(boxes) for boxes in shapes.values())
    unknown = sorted(set(shapes) - set(config["layers"]))
    if declared is None:
        verdict(False, "fill read", "no FILLS section in the DEF")
        return
    text = f"{count} of {declared} rectangles, " + ", ".join(
        f"{layer} {len(shapes[layer])}" for layer in config["layers"] if layer in shapes)
    if unread:
        text += f", {len(unread)} lines not read, first: {unread[0]}"
    if unknown:
        text += f", on layers outside the stack: {unknown}"
    verdict(count > 0 and count == declared and not unread and not unknown, "fill read", text)


def check_fill_closed(design, verdict, config, fills, abstract):
    """Fill of the closed layers keeps its distance from the die edge and,
    grown by that distance, stays under the abstract's obstructions, which
    leave open only the pins and their spacing."""
    units = design["units"]
    dx0, dy0, dx1, dy1 = design["die"]
    width, height = dx1 - dx0, dy1 - dy0
    _, shapes, _ = fills
    top = config["layers"].index(config["signal_top"])
    closed = config["layers"][:top + 1]
    span = f"{closed[0]} to {closed[-1]}"
    boxes = [(layer, box) for layer in closed for box in shapes.get(layer, [])]
    if not boxes:
        verdict(False, "fill inside die", f"no fill on {span}")
        verdict(False, "fill clear of openings", f"no fill on {span}")
        return

    # Die edge
    inset = round(FILL_INSET * units)
    near = [(layer, box) for layer, box in boxes if min(box[0], box[1], width - box[2], height - box[3]) < inset]
    text = f"{len(boxes)} rectangles on {span}, {len(near)} closer than {FILL_INSET:g} um to the die edge"
    if near:
        text += ", first on " + fill_place(*near[0], units)
    verdict(not near, "fill inside die", text)

    # Pin openings
    if abstract is None:
        verdict(False, "fill clear of openings", "no abstract was read")
        return
    clear = round(FILL_CLEAR * units)
    outside = [(layer, box) for layer in closed for box in uncovered_boxes(abstract, layer, shapes.get(layer, []), clear)]
    text = f"{len(boxes)} rectangles on {span} grown by {FILL_CLEAR:g} um, {len(outside)} outside the obstructions"
    if outside:
        text += ", first on " + fill_place(*outside[0], units)
    verdict(not outside, "fill clear of openings", text)


def check_fill_bands(design, verdict, config, fills, abstract):
    """TopMetal fill, grown by the kit's space to its filler less the
    layer's own spacing, stays under the abstract's obstructions."""
    units = design["units"]
    _, shapes, _ = fills
    top = config["layers"].index(config["signal_top"])
    upper = config["layers"][top + 1:]
    if abstract is None:
        verdict(False, "fill bands", "no abstract was read")
        return
    spacings = read_spacings(config["lefs"][0], upper)
    missing = [layer for layer in upper if layer not in spacings]
    if missing:
        verdict(False, "fill bands", f"no minimum spacing of {', '.join(missing)} read from "
                f"{os.path.basename(config['lefs'][0])}")
        return
    if not any(shapes.get(layer) for layer in upper):
        verdict(False, "fill bands", f"no fill on {', '.join(upper)}")
        return

    parts, outside = [], []
    for layer in upper:
        margin = FILLER_SPACE - spacings[layer]
        boxes = shapes.get(layer, [])
        parts.append(f"{layer} {len(boxes)} rectangles grown by {margin:.2f} um")
        outside += [(layer, box) for box in uncovered_boxes(abstract, layer, boxes, round(margin * units))]
    text = f"{', '.join(parts)}, {len(outside)} outside the obstructions"
    if outside:
        text += ", first on " + fill_place(*outside[0], units)
    verdict(not outside, "fill bands", text)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def check_release(design, verdict, config, abstract, release_path, obstructions):
    """The abstract's size and pins, as check_abstract read them, against
    those of the release whose place it takes, which a chip built with that
    release keeps, and where asked its obstructions on the routing layers.
    Obstructions on the implant layers follow the cells' places and are not
    compared."""
    if not os.path.exists(release_path):
        verdict(False, "release pins", f"{release_path} is missing")
        return
    if abstract is None:
        verdict(False, "release pins", "no abstract was read")
        return
    release = Abstract(release_path, design["units"])
    differences = []
    if abstract.size != release.size or abstract.size is None:
        differences.append(f"size {abstract.size} against {release.size}")
    for name in sorted(set(abstract.pins) | set(release.pins)):
        if name not in abstract.pins or name not in release.pins:
            differences.append(f"{name} only in {'the release' if name in release.pins else 'this abstract'}")
        elif (abstract.pins[name]["use"], sorted(abstract.pins[name]["shapes"])) != \
                (release.pins[name]["use"], sorted(release.pins[name]["shapes"])):
            differences.append(f"{name} drawn otherwise")
    text = f"{len(release.pins)} pins and the size of {os.path.basename(release_path)}"
    if differences:
        text += f", {len(differences)} differ: {differences[:4]}"
    else:
        text += ", all equal"
    verdict(not differences and not abstract.unread and not release.unread and release.pins, "release pins", text)
    if not obstructions:
        return

    routing = set(config["layers"])
    differ = []
    compared = 0
    for layer in sorted(routing):
        ours = sorted(box for name, box in abstract.obstructions if name == layer)
        theirs = sorted(box for name, box in release.obstructions if name == layer)
        compared += len(theirs)
        if ours != theirs:
            differ.append(f"{layer} {len(ours)} against {len(theirs)} rectangles")
    others = sorted({name for name, _ in abstract.obstructions + release.obstructions} - routing)
    text = f"{compared} rectangles on the routing layers of {os.path.basename(release_path)}"
    text += f", {len(differ)} layers differ: {differ[:4]}" if differ else ", all equal"
    if others:
        text += f"; implant layers {', '.join(others)} not compared"
    verdict(not differ and compared > 0, "release obstructions", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("--top", help="top module, default the level")
    parser.add_argument("--kit", required=True, choices=sorted(KITS))
    parser.add_argument("--def", dest="def_file", help="final DEF, default build/LEVEL/6_final.def")
    parser.add_argument("--netlist", help="synthesized netlist, default build/LEVEL/synth/netlist.v")
    parser.add_argument("--gds", help="final GDS, default build/LEVEL/6_final.gds")
    parser.add_argument("--lef", help="LEF abstract, default build/LEVEL/views/LEVEL.lef")
    parser.add_argument("--release-lef", help="abstract of the release that an ECO changes, whose size and pins it keeps")
    parser.add_argument("--fill", action="store_true", help="the layout carries density fill in the DEF's FILLS")
    parser.add_argument("--spares", type=int, help="spare cells that the layout must hold")
    parser.add_argument("--spare-distance", type=float, default=SPARE_REACH,
                        help=f"largest distance in um from the core to a spare of each type, default {SPARE_REACH:g}")
    args = parser.parse_args()

    config = KITS[args.kit]
    top = args.top or args.level
    build = os.path.join("build", args.level)
    def_file = args.def_file or os.path.join(build, "6_final.def")
    netlist = args.netlist or os.path.join(build, "synth", "netlist.v")
    gds = args.gds or os.path.join(build, "6_final.gds")
    lef = args.lef or os.path.join(build, "views", f"{args.level}.lef")

    verdict = Verdict()
    needed = [def_file, netlist] + ([] if config["free_layer"] else [gds])
    missing = [path for path in needed if not os.path.exists(path)]
    for path in missing:
        verdict(False, "input", f"{path} is missing")
    if missing:
        print(f"{args.level}: {verdict.failed} checks failed")
        return 1

    design = read_def(def_file)
    fills = read_fills(def_file, design["die"][:2]) if args.fill else None
    sizes = read_lef_sizes(config["lefs"])
    check_outline(design, verdict, sizes, netlist, config["fill"])
    if config["free_layer"]:
        check_vt_mix(design, verdict)
    check_pins(design, verdict)
    check_spares(design, verdict, sizes, args.spares, args.spare_distance)
    if config["free_layer"]:
        check_free_layer(design, verdict, config)
    else:
        check_topmetal2(gds, top, verdict, len(fills[1].get("TopMetal2", [])) if fills else None)
    abstract = check_abstract(design, verdict, config, top, lef, def_file)
    if args.release_lef:
        # Fill adds obstructions to the release's abstract on purpose
        check_release(design, verdict, config, abstract, args.release_lef, not args.fill)
    if fills:
        check_fill_read(verdict, config, fills)
        check_fill_closed(design, verdict, config, fills, abstract)
        check_fill_bands(design, verdict, config, fills, abstract)

    print(f"{args.level}: {verdict.failed} checks failed")
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())
