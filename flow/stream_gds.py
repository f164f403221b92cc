import re
import sys

import pya

# Variables given with -rd: design_def, stream_file, top, tech, lefs, cells, empty.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# DESIGN
# The DEF brings instances, wires, vias and pins. Each cell comes in with its LEF view, which is
# cleared here, and the kit's layout of the same name then fills it.
layout = pya.Layout()
layout.read(design_def, options)
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA"):
        cell.clear()

# CELL LAYOUTS
for path in cells.split():
    layout.read(path)

# TOP CELL ALONE
# Only the design's cell and what it instantiates go into the stream, and every instantiated cell
# must have a layout, but for the named macros without one.
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))
allowed = re.compile(empty)
faults = 0
for cell in stream.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty() and not allowed.fullmatch(cell.name):
        print(f"gds: cell {cell.name} has no layout")
        faults += 1
    if cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed in {top}")
        faults += 1
stream.write(stream_file)
print(f"gds: {stream_file} with {stream.cells()} cells, {faults} faults")
sys.exit(1 if faults else 0)
