import glob
import os
import sys

import klayout.db as db

build = sys.argv[1]
block = os.path.basename(os.path.normpath(build))
block_layouts = [os.path.abspath(path) for path in sys.argv[2:]]
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# LAYOUT FROM DEF
# The reader takes a relative LEF path from the DEF's folder, and a macro that it cannot find is
# placed as an empty cell, which puts a mirrored block at the wrong origin
technology = db.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(kit, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
) + sorted(glob.glob(os.path.join(kit, "lef", "fake*.lef"))) + [
    os.path.join(os.path.dirname(path), "views", os.path.basename(os.path.dirname(path)) + ".lef")
    for path in block_layouts
]
layout = db.Layout()
layout.read(os.path.join(build, "6_final.def"), options)

# CELL LAYOUTS
# The LEF geometry of every cell gives way to its layout from the kit or from the hardened block.
# The fake macros have no layout and stay empty.
design = layout.top_cell()
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
sources = sorted(glob.glob(os.path.join(kit, "gds", "asap7sc7p5t_28_*_220121a.gds")))
# Only the blocks that this level places: another level's GDS holds cells of the same names
sources += block_layouts
for path in sources:
    layout.read(path)

used = set(design.called_cells())
empty = [layout.cell(index).name for index in used if layout.cell(index).is_empty()
         and not layout.cell(index).name.startswith("fake")]
if empty:
    sys.exit(f"gds: cells without layout: {' '.join(sorted(empty)[:10])}")
save = db.SaveLayoutOptions()
save.select_cell(design.cell_index())
layout.write(os.path.join(build, "6_final.gds.tmp"), save)
os.replace(os.path.join(build, "6_final.gds.tmp"), os.path.join(build, "6_final.gds"))
