# GDS of a routed level, with every cell taken from its own GDS

import os
import sys

import klayout.db as db

# Variables given by -rd. The reader takes relative LEF paths from the
# DEF's folder, so every path is made absolute first.
def_file = globals()["def"]
lef_files = [os.path.abspath(path) for path in lefs.split()]
gds_files = [os.path.abspath(path) for path in cells.split()]
technology = db.Technology()
technology.load(tech)

# Reader
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(tech), config.map_file)
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_layout_files = gds_files
config.macro_resolution_mode = 0
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every cell must have a layout of its own, the SRAMs' bit cells aside,
# which are empty in the kit's GDS by design
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_"):
        empty.append(cell.name)
if empty:
    sys.stderr.write(f"stream: {len(empty)} cells without layout, the first {empty[0]}\n")
    sys.exit(1)

# No time stamps, so that the same layout streams to the same bytes
writer = db.SaveLayoutOptions()
writer.gds2_write_timestamps = False
layout.write(out, writer)
print(f"stream: wrote {out}, {layout.cells()} cells")
