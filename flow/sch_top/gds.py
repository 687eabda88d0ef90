import os
import re
import sys

import klayout.db as db

top_def = os.environ["GDS_DEF"]
lefs = [os.path.abspath(path) for path in os.environ["GDS_LEFS"].split()]
cell_gds = os.environ["GDS_CELLS"].split()
block_gds = os.environ["GDS_BLOCKS"].split()
allowed_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])
output = os.environ["GDS_OUT"]

# the platform's layer map and reader settings, with the LEF files named in
# full: the technology's own list is relative to the DEF's folder
technology = db.Technology()
technology.load(os.environ["GDS_TECHNOLOGY"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False

# every LEF macro becomes an empty ghost cell under its own name, to be
# filled by the stream of its library or of its partition
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef
layout = db.Layout()
layout.read(top_def, options)
top = layout.top_cell()

# cells already laid out are kept: the cells inside a partition's stream are
# the same library cells as the top's
stream_options = db.LoadLayoutOptions()
stream_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in cell_gds + block_gds:
    layout.read(path, stream_options)

# a partition's pin shapes go on the drawing datatype too, so that a top
# wire ending on a pin meets metal where the partition's own wire stops
# short of the pin's edge (one M3 pin of the arbiter)
pin_datatype = 251
blocks = []
for path in block_gds:
    stream = db.Layout()
    stream.read(path)
    blocks.append(stream.top_cell().name)
for name in blocks:
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"partition {name} is not in the top's layout")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != pin_datatype:
            continue
        drawing = layout.layer(info.layer, 0)
        cell.shapes(drawing).insert(cell.shapes(index))

# every cell that the layout uses needs a stream, unless it may stay empty
missing = sorted(
    cell.name
    for cell in layout.each_cell()
    if cell.is_ghost_cell() and not allowed_empty.match(cell.name)
)
if missing:
    sys.exit("no layout for " + ", ".join(missing))

# library cells that the design does not use
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

top.name = os.environ["GDS_TOP"]
layout.write(output)
print(f"wrote {output}: {sum(1 for _ in layout.each_cell())} cells, partitions {' '.join(blocks)}")
