# ----------------------------------------------------------------------------
# fill_shapes.py    Fill shapes of a routed layout, drawn by KLayout
# ----------------------------------------------------------------------------
"""Draw density fill around a routed layout.

    python3 flow/lib/fill_shapes.py --gds ROUTED.gds --settings FILL.txt
        --keepouts KEEPOUTS.txt --out SHAPES.txt --report DENSITY.txt

The settings and keep-outs are written by the fill stage. Every fill
rectangle goes to the output as 'LAYER x0 y0 x1 y1' in database units.
"""

import argparse
import sys

import klayout.db as kdb


def fail(message):
    print(f"fill_shapes: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--keepouts", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# One line a setting: a key, a layer where it has one, and its values
settings = {}
layers = []
with open(arguments.settings) as lines:
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key in ("layer", "spacing", "tiles", "origin", "gap", "area", "bands", "clear"):
            if len(words) < 3:
                fail(f"{arguments.settings}:{number}: {line.strip()}")
            if key == "layer":
                layers.append(words[1])
            settings[(key, words[1])] = words[2:]
        else:
            settings[key] = words[1:]


def setting(key, layer=None):
    name = (key, layer) if layer else key
    if name not in settings:
        fail(f"no setting {key} {layer or ''}")
    return settings[name]


layout = kdb.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
dbu = layout.dbu


def units(value):
    return int(round(float(value) / dbu))


def shapes_of(number, datatypes):
    region = kdb.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            region += kdb.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


die = kdb.Region(kdb.Box(*[units(value) for value in setting("die")]))
core = kdb.Region(kdb.Box(*[units(value) for value in setting("core")]))
die_area = die.area()
ring = die - core

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Wires of the nets that keep the default space on their own layer and the
# layers beside it, and the openings that the abstract leaves at the pins
critical = {}
openings = {}
with open(arguments.keepouts) as lines:
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words[0] not in ("critical", "opening") or len(words) != 6:
            fail(f"{arguments.keepouts}:{number}: {line.strip()}")
        box = kdb.Box(*[int(value) for value in words[2:6]])
        target = critical if words[0] == "critical" else openings
        target.setdefault(words[1], kdb.Region()).insert(box)
for region in list(critical.values()) + list(openings.values()):
    region.merge()

order = setting("order")


def neighbours(layer):
    index = order.index(layer)
    return order[max(0, index - 1):index + 2]


# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

def tiles(box, width, height, gap_x, gap_y, origin_x, origin_y):
    """Boxes of a grid inside a box, the grid's lines a gap wide."""
    grid = kdb.Region()
    x0 = origin_x + ((box.left - origin_x) // (width + gap_x)) * (width + gap_x)
    y0 = origin_y + ((box.bottom - origin_y) // (height + gap_y)) * (height + gap_y)
    for x in range(x0, box.right, width + gap_x):
        for y in range(y0, box.top, height + gap_y):
            grid.insert(kdb.Box(x, y, x + width, y + height))
    return grid & kdb.Region(box)


def pieces_in(free, grid, minimum, gap):
    """Rectangles of the free area in each tile, none narrower than the
    minimum width. The rectangles of one tile touch and form one piece."""
    shapes = (free & grid).sized(-minimum // 2).sized(minimum // 2) & free & grid
    shapes.merge()

    # The width filter works along x and y, so a piece can keep a diagonal
    # neck under the minimum width, and it can split a tile's free area
    # into parts closer than the gap or leave a notch narrower than it.
    # The smaller half of such pieces goes first, then any that still
    # break either rule.
    for largest in (False, True):
        faults = shapes.width_check(minimum).polygons(1) + shapes.space_check(gap).polygons(1)
        if faults.is_empty():
            break
        offenders = shapes.interacting(faults)
        if not largest:
            sizes = sorted(polygon.area() for polygon in offenders.each())
            offenders = offenders.with_area(0, sizes[len(sizes) // 2] + 1, False)
        shapes -= offenders
    boxes = []
    for polygon in shapes.each_merged():
        if polygon.is_box():
            boxes.append(polygon.bbox())
            continue
        for part in polygon.decompose_trapezoids(kdb.Polygon.TD_htrapezoids):
            if not part.is_box():
                fail(f"fill piece is not rectangular at {part.bbox()}")
            boxes.append(part.bbox())
    return boxes


def blocked_by_critical(layer):
    blocked = kdb.Region()
    if layer in order:
        for other in neighbours(layer):
            if other in critical:
                blocked += critical[other].sized(units(setting("critical_space")[0]))
    return blocked


def strap_bands(drawn, layer, spacing):
    """Bands of a given width beside each pair of straps, on both of its
    sides."""
    width, length, pair = setting("bands", layer)
    width, length, pair = units(width), units(length), units(pair)
    reach = spacing + width
    bands = kdb.Region()
    straps = drawn.with_bbox_max(length, die.bbox().width() + die.bbox().height())
    for merged in straps.sized(pair).merged().each():
        box = merged.bbox().enlarged(-pair, -pair)
        if box.height() > box.width():
            bands.insert(kdb.Box(box.left - reach, box.bottom, box.left - spacing, box.top))
            bands.insert(kdb.Box(box.right + spacing, box.bottom, box.right + reach, box.top))
        else:
            bands.insert(kdb.Box(box.left, box.bottom - reach, box.right, box.bottom - spacing))
            bands.insert(kdb.Box(box.left, box.top + spacing, box.right, box.top + reach))
    return bands


results = {}
merged = {}
report = []

inset = units(setting("inset")[0])
inner = die.sized(-inset)

for layer in layers:
    number, datatype, kind = setting("layer", layer)
    drawn = shapes_of(int(number), (int(datatype), 2))
    gap = units(setting("gap", layer)[0])
    spacing = units(setting("spacing", layer)[0])

    area = setting("area", layer)
    if area[0] == "die":
        allowed = inner.dup()
    elif area[0] == "ring":
        # Between core and die, clear of the rows' wells and gates
        allowed = inner - core.sized(units(area[1]))
    elif area[0] == "ring+fillers":
        # The ring, and the filler cells of the rows clear of every
        # transistor
        allowed = inner - core
        names = set(area[2:])
        fillers = kdb.Region()
        for instance in top.each_inst():
            cell = layout.cell(instance.cell_index)
            if cell.name in names:
                fillers.insert(cell.bbox().transformed(instance.trans))
        fillers.merge()
        transistors = shapes_of(1, (0,)) & shapes_of(5, (0,))
        allowed += (fillers & inner) - transistors.sized(units(area[1]))
    else:
        fail(f"area {area[0]} of {layer}")

    if kind == "band":
        allowed_bands = strap_bands(drawn, layer, spacing)
        allowed &= allowed_bands
    elif kind != "plain":
        fail(f"kind {kind} of {layer}")

    blocked = drawn.sized(spacing) + blocked_by_critical(layer)

    # Other layers to keep clear of, as number, type and space
    if ("clear", layer) in settings:
        values = setting("clear", layer)
        for position in range(0, len(values), 3):
            number, datatype, space = values[position:position + 3]
            blocked += shapes_of(int(number), (int(datatype),)).sized(units(space))
    if layer in openings:
        blocked += openings[layer].sized(gap)
    width, height, minimum = [units(value) for value in setting("tiles", layer)]
    if kind == "band":
        grid = kdb.Region()
        for band in allowed_bands.each():
            box = band.bbox()
            grid += tiles(box, width, height, gap, gap, box.left, box.bottom)
    else:
        x, y = [units(value) for value in setting("origin", layer)]
        grid = tiles(die.bbox(), width, height, gap, gap, x + gap // 2, y + gap // 2)
    boxes = pieces_in(allowed - blocked, grid, minimum, gap)

    results[layer] = boxes
    filled = kdb.Region()
    for box in boxes:
        filled.insert(box)
    total = (drawn + filled).merged()
    before = 100.0 * (drawn & die).area() / die_area
    after = 100.0 * (total & die).area() / die_area
    merged[layer] = total
    report.append(f"{layer:10} {len(boxes):7d} pieces  {before:5.1f}% to {after:5.1f}%")
    print(report[-1], flush=True)

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

# Lowest density of any window, stepped by half its size from the die's
# corner and held against the far edges
size = units(setting("window")[0]) if "window" in settings else 0
if size:
    box = die.bbox()
    step = size // 2

    def starts(low, high):
        values = list(range(low, max(low, high - size) + 1, step))
        if values[-1] + size < high:
            values.append(high - size)
        return values

    for layer in layers:
        lowest = 100.0
        total = merged[layer]
        for x in starts(box.left, box.right):
            for y in starts(box.bottom, box.top):
                window = kdb.Region(kdb.Box(x, y, x + size, y + size)) & die
                lowest = min(lowest, 100.0 * (total & window).area() / window.area())
        report.append(f"{layer:10} lowest window {lowest:5.1f}%")
        print(report[-1], flush=True)

with open(arguments.out, "w") as out:
    for layer in layers:
        for box in results[layer]:
            out.write(f"{layer} {box.left} {box.bottom} {box.right} {box.top}\n")
with open(arguments.report, "w") as out:
    out.write("\n".join(report) + "\n")
