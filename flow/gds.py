import os
import sys

import pya

def_file = os.path.abspath(def_file_name)
platform_dir = os.path.abspath(platform)

# LAYERS AND LEF VIEWS
# The kit's technology file gives the layer map, and its LEF paths are replaced by absolute ones,
# because the file names them relative to a folder that is not ours.
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(platform_dir, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    macro + ".lef",
)]
# Cells are left as empty references, to be filled from the GDS files below.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
for flavour in ("L", "R", "SL"):
    layout.read(os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

# The SRAM model comes without a layout, so its cell stays empty and is checked by its LEF.
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name == macro:
        continue
    if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
        empty.append(cell.name)
if empty:
    print("cells without layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.delete()

layout.write(gds_file_name)
print(f"wrote {gds_file_name}: top cell {top.name}, {layout.cells()} cells")
