# Draws a placed or routed DEF as a PNG for the README and the run records.
# Run as: klayout -zz -r scripts/picture.py -rd def=FILE -rd png=FILE [-rd lefs="A B"] [-rd size=900]
import glob
import os

import pya

kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# LAYOUT FROM DEF
technology = pya.Technology()
technology.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.macro_resolution_mode = 1
extra = [os.path.abspath(path) for path in globals().get("lefs", "").split() if path]
options.lefdef_config.lef_files = (
    [os.path.join(kit, "lef", "asap7_tech_1x_201209.lef")]
    + sorted(glob.glob(os.path.join(kit, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    + sorted(glob.glob(os.path.join(kit, "lef", "fake*.lef")))
    + extra
)

# VIEW
size = int(globals().get("size", "900"))
view = pya.LayoutView()
view.load_layout(def_file := globals()["def"], options, True)
view.load_layer_props(os.path.join(kit, "KLayout", "asap7.lyp"))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(globals()["png"], size, size)
