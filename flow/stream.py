import os
import re
import sys

import pya

DESIGN = "flit_packer"
flow_dir = os.environ["FLOW_DIR"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

lef_files = [
    os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(platform, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(platform, "lef", "fakeregfile_128x64.lef"),
]
gds_files = [
    os.path.join(platform, "gds", "asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(platform, "gds", "asap7sc7p5t_28_SL_220121a.gds"),
]

# DEF WITH THE PLATFORM'S LAYER MAP
# The technology file names its LEF relative to the DEF's folder, and a DEF read
# from elsewhere would lose its vias with only a warning, so the LEF paths are
# given in full here.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(flow_dir, "6_final.def"), options)
top = layout.cell(DESIGN)
if top is None:
    sys.exit(f"no cell {DESIGN} in the DEF")

# CELL LAYOUTS
# The abstracts from LEF are emptied and filled from the kit's GDS. Vias made from
# the LEF stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files:
    layout.read(gds)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(DESIGN)
merged_top.copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"empty cell {cell.name}: allowed, it has no layout in the kit")
        else:
            print(f"ERROR empty cell {cell.name}: no GDS for it")
            errors += 1
    if cell.name != DESIGN and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1

merged.write(os.path.join(flow_dir, "6_final.gds"))
print(f"stream: {sum(1 for _ in merged.each_cell())} cells, {errors} errors")
sys.exit(1 if errors else 0)
