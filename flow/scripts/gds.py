import sys

import pya

# inputs from klayout -rd
def_file = globals()["def_file"]
out_file = globals()["out_file"]
lef_files = globals()["lef_files"].split()
gds_files = globals()["gds_files"].split()
map_file = globals()["map_file"]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files
config.read_lef_with_def = False
config.dbu = 0.001
# every macro, standard cells included, takes its drawn layout from the GDS files
config.macro_resolution_mode = 2
config.macro_layout_files = gds_files

layout = pya.Layout()
layout.read(def_file, options)

top = layout.top_cell()
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.bbox().empty():
        empty.append(cell.name)
if empty:
    print("cells without layout: " + " ".join(sorted(empty)))
    sys.exit(1)

# no timestamps, so that the same layout always gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_file, save)
print("wrote %s, top cell %s, %d cells" % (out_file, top.name, layout.cells()))
