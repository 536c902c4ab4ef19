import sys

import pya

# LAYER MAP AND LEFS
# The platform's technology file gives the layer map. Its own LEF path is
# relative to the DEF's folder, so the absolute list replaces it.
technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# CELL LAYOUTS
# The DEF brings only abstracts of the cells. They are emptied and filled
# from the kit's GDS, so every cell stays an instance of its own layout.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(layout.cell(top))

# CHECKS
# The SRAM macros have no layout in the kit and stay empty, as black boxes.
errors = 0
for cell in streamed.each_cell():
    if cell.name == top:
        continue
    if cell.is_empty() and not cell.name.startswith("fakeram"):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is not placed in {top}")
        errors += 1
if errors:
    sys.exit(1)

# Without the write time in its header, a GDS streamed again from the same
# DEF is the same file, so sign-off's record of it still holds.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
streamed.write(gds_file, save_options)
print(f"streamed {top} with {sum(1 for _ in streamed.each_cell()) - 1} cells to {gds_file}")
