# ----------------------------------------------------------------------------
# def2gds.py    Routed DEF merged with the cells' GDS by KLayout
# ----------------------------------------------------------------------------
"""Stream a routed DEF to GDS with the standard cells' layouts merged in.

Run inside KLayout:

    klayout -zz -r scripts/def2gds.py -rd tech=KIT.lyt -rd lefs="TECH.lef CELLS.lef"
        -rd cells="CELLS.gds" -rd top=TOP -rd design=IN.def -rd out=OUT.gds
        [-rd extra=SHAPES.txt]
"""

import os
import sys

import pya


def fail(message):
    print(f"def2gds: {message}", file=sys.stderr)
    sys.exit(1)


# The kit's reader options, with the LEF files and any map file given as
# absolute paths. The technology file names them relative to a folder of
# the stock flow, so they would be looked up beside the DEF.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False
if lefdef.map_file:
    lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(tech)), lefdef.map_file)

layout = pya.Layout()
layout.read(design, options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in {design}")

# Cells that the kit's GDS defines lose their LEF abstracts, and then take
# their full layouts when each GDS is read into the same layout.
defined = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    defined.update(cell.name for cell in library.each_cell())

for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and cell.name in defined:
        cell.clear()
for path in cells.split():
    layout.read(path)

# Shapes for the GDS alone go into the top cell: 'NUMBER TYPE x0 y0 x1 y1'
# a line, in database units.
if "extra" in globals() and extra:
    added = 0
    with open(extra) as lines:
        for line in lines:
            words = line.split()
            if len(words) != 6:
                fail(f"{extra}: {line.strip()}")
            number, datatype, x0, y0, x1, y1 = (int(word) for word in words)
            top_cell.shapes(layout.layer(number, datatype)).insert(pya.Box(x0, y0, x1, y1))
            added += 1
    print(f"def2gds: {added} shapes from {extra}")

# Only the design's tree is written, which leaves out the library cells that
# it does not use.
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top)
result_top.copy_tree(layout.cell(top))

empty = []
for index in result_top.called_cells():
    cell = result.cell(index)
    if cell.is_empty():
        empty.append(cell.name)
if empty:
    fail(f"{len(empty)} cells without layout, such as {', '.join(sorted(empty)[:5])}")

result.write(out)
print(f"def2gds: {out} with {len(result_top.called_cells())} cells under {top}")
