# DEF to GDS merge

import os
import sys

import pya

# Words from klayout -rd: def, gds, tech, lefs and layouts
def_file = globals()["def"]
gds_file = globals()["gds"]
lef_files = globals()["lefs"].split()
layout_files = globals()["layouts"].split()

print(f"gds: reading {def_file}")
technology = pya.Technology()
technology.load(globals()["tech"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
# the map file counts from the technology's folder, not from the DEF's
if config.map_file and not os.path.isabs(config.map_file):
    config.map_file = os.path.join(os.path.dirname(os.path.abspath(globals()["tech"])), config.map_file)
config.read_lef_with_def = False
config.macro_layout_files = layout_files
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Stop on cells that no layout filled, which would leave holes in the GDS
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_empty():
        empty.append(cell.name)
if empty:
    print("gds: cells without layout: " + ", ".join(sorted(empty)[:10]))
    sys.exit(1)

# write no dates, so that the same DEF gives the same bytes
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(gds_file, save)
print(f"gds: wrote {gds_file}, top cell {top.name}, {top.child_instances()} instances")
