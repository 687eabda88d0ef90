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

# the top's own vias take its name first: a partition's stream can hold a
# generated via of the same name and other rows of cuts (VIA45_1_2_58_58),
# and each partition must keep its own
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and not cell.is_ghost_cell():
        cell.name = os.environ["GDS_TOP"] + "_" + cell.name

# cells already laid out are kept: the cells inside a partition's stream are
# the same library cells as the top's
stream_options = db.LoadLayoutOptions()
stream_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in cell_gds + block_gds:
    layout.read(path, stream_options)

# the partitions' top cells, as their streams name them; they stay exactly
# as streamed, since the sign-off holds each to its own library
blocks = []
for path in block_gds:
    stream = db.Layout()
    stream.read(path)
    blocks.append(stream.top_cell().name)
for name in blocks:
    if layout.cell(name) is None:
        sys.exit(f"partition {name} is not in the top's layout")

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
# without the time of writing, so that the same database streams to the
# same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
print(f"wrote {output}: {sum(1 for _ in layout.each_cell())} cells, partitions {' '.join(blocks)}")
