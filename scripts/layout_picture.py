# Layout picture of a placed or routed design
#
# Usage: klayout -zz -r scripts/layout_picture.py -rd def=DEF -rd png=PNG [-rd width=PIXELS] [-rd layers=M4,M5]

import glob
import os

import pya

flow_home = os.environ["FLOW_HOME"]
platform = os.path.join(flow_home, "platforms", "asap7")

# Read the DEF with the kit's and the macros' LEF views
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
) + [os.path.join(platform, "lef", name + ".lef") for name in
     ("fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64", "fakeram7_64x28")]
lefdef.read_lef_with_def = False

print("reading", globals()["def"])
view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Show only the layers asked for, by name, when a list is given
shown = [name for name in globals().get("layers", "").split(",") if name]
if shown:
    layout = view.active_cellview().layout()
    props = view.begin_layers()
    while not props.at_end():
        info = layout.get_info(props.current().layer_index()) if props.current().layer_index() >= 0 else None
        props.current().visible = info is not None and info.name in shown
        props.next()

# Save the picture
width = int(globals().get("width", "900"))
box = view.active_cellview().layout().top_cell().bbox()
height = int(width * box.height() / box.width())
view.save_image(globals()["png"], width, height)
print("wrote", globals()["png"], width, "x", height)
