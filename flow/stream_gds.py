# GDS of the final DEF, merged with the cells' layouts, by KLayout (klayout -zz -r)
# Variables (-rd): def_file, gds_file, platform, top

import glob
import os
import re
import sys

import pya

kit_lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram_256x64.lef",
    "fakeram7_256x32.lef",
)]
cell_layouts = [os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt) for vt in ("L", "R", "SL")]
cell_layouts += sorted(glob.glob(os.path.join(platform, "gds", "fakeram*.gds")))

# Layers from the platform's technology, LEF files named here in full, since the technology's own
# paths count from the folder of the DEF and would drop every via without an error
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = kit_lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)

# Cells keep their names and take the kit's layouts; vias made from the LEF stay as read
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_layouts:
    layout.read(path)

# The arrays ship with abstracts only, so they alone may stay empty
children = [layout.cell(index) for index in top_cell.each_child_cell()]
empty = [cell.name for cell in children if cell.is_empty()]
missing = [name for name in empty if not re.match(r"fakeram", name)]
if missing:
    sys.exit("stream_gds: no layout for " + ", ".join(sorted(missing)[:10]))
if empty:
    print("stream_gds: empty cells (abstract only): " + ", ".join(sorted(empty)))

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(top_cell)
result.write(gds_file)
print("stream_gds: wrote %s" % gds_file)
