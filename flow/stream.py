# GDS of a level from its final DEF, with the layouts of its cells and blocks
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
build = os.environ["BUILD"]
design = os.environ["DESIGN"]
kit = os.environ["KIT"]

# Cell abstracts of the updated kit in LVT and SLVT; the kit's own layouts
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(kit, "lef", f"asap7sc7p5t_28_{suffix}_1x_220121a.lef") for suffix in ("L", "SL")]
lefs += os.environ.get("MACRO_LEFS", "").split()
layouts = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{suffix}_220121a.gds") for suffix in ("L", "SL")]
layouts += os.environ.get("BLOCK_GDS", "").split()
empty_allowed = re.compile(os.environ.get("EMPTY_ALLOWED", "^$"))

# The kit's layer map, with every LEF named by its full path. The map's own
# LEF path counts from the DEF's folder, and vias are lost without a warning
# when it finds nothing there.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False

# Placement blockages and regions have no layer of the kit, and would land on
# a free one.
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = pya.Layout()
layout.read(os.path.join(build, "final.def"), options)
top = layout.cell(design)

# Cells and blocks come empty from the DEF, and take their shapes from their
# own GDS. Where a block's GDS holds a cell that is already filled, the first
# layout read is kept, so no shape is doubled.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in layouts:
    layout.read(path, merge)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

missing = []
for cell in result.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        missing.append(cell.name)
    if cell.name != design and cell.parent_cells() == 0:
        missing.append(cell.name + " (unplaced)")
if missing:
    print("stream: cells without layout: " + " ".join(sorted(missing)[:10]))
    sys.exit(1)

result.write(os.path.join(build, "final.gds"))
counts = [(cell.name, cell.child_instances()) for cell in result.each_cell() if cell.name == design]
print(f"stream: {design}, {result.cells()} cells, {counts[0][1]} instances in the top cell")
