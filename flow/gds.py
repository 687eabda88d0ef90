# Streams a routed level: the DEF with its LEF views by the platform's layer
# map, every standard cell replaced by its layout from the cell libraries.
# Run as: klayout -zz -r flow/gds.py -rd def_file=... -rd gds_file=... \
#   -rd tech=... -rd lefs="..." -rd cell_gds="..." -rd allow_empty=REGEX
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# absolute LEF paths, since the technology's own count from the DEF's folder
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cells get their drawn layout; vias keep the geometry the DEF reader made
library = pya.Layout()
for path in cell_gds.split():
    library.read(path)
drawn = {cell.name: cell for cell in library.each_cell()}

missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    cell.clear()
    if cell.name in drawn:
        cell.copy_tree(drawn[cell.name])
    elif not re.fullmatch(allow_empty, cell.name):
        missing.append(cell.name)

if missing:
    print("no layout for: " + " ".join(sorted(missing)))
    sys.exit(1)

# without the time of writing, so that the same database streams to the
# same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print("wrote %s: %d cells under %s" % (gds_file, layout.cells(), top.name))
