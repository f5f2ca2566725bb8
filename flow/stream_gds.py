import os
import sys

import klayout.db as db

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
FLAVORS = ["L", "R", "SL"]
MACROS = ["fakeram_256x64", "fakeram_256x128", "fakeram7_64x256"]

in_def, out_gds, top = sys.argv[1:4]

# LEF AND LAYER MAP
# The platform's layer map comes with its technology file. Its LEF paths are relative and would be
# looked up beside the DEF, so they are given in full here, or the signal vias would be lost. The
# keep-out's placement blockage is no mask layer and stays out of the stream.
tech = db.Technology()
tech.load(os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
config.read_lef_with_def = False
config.produce_placement_blockages = False
config.lef_files = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in FLAVORS
] + [os.path.join(PLATFORM, "lef", f"{name}.lef") for name in MACROS]

layout = db.Layout()
layout.read(in_def, options)
top_index = layout.cell(top).cell_index()

# CELL LAYOUTS
# The DEF reader draws every master from its LEF abstract. Those are emptied and the kit's cell
# layouts are read over them, so the cells stay instances. The SRAMs have no layout and remain
# empty black boxes.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in FLAVORS:
    layout.read(os.path.join(PLATFORM, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name not in MACROS]
orphans = [cell.name for cell in result.each_cell() if cell.name != top and cell.parent_cells() == 0]
if empty or orphans:
    for name in empty:
        print(f"cell {name} has no layout")
    for name in orphans:
        print(f"cell {name} is not placed in {top}")
    sys.exit(1)

result.write(out_gds)
print(f"wrote {out_gds} with {result.cells()} cells")
