import os
import sys

import klayout.db as db
import klayout.lay as lay

build = os.environ["BUILD_DIR"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_256x256.lef"]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.join(platform, name) for name in lefs]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_routing = True
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_labels = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_lef_labels = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.set_config("ghost-cells-visible", "false")
view.load_layout(os.path.join(build, "place.def"), options, "", True)
view.max_hier()
view.zoom_fit()

# cell outlines, macros (their M4 supply pins and obstructions), south pins and the M9 straps
style = {"OUTLINE": (0x3050b0, 1), "M4": (0x909090, 0), "M4.PIN": (0x909090, 0), "M5.PIN": (0xd02020, 0), "M9": (0xe0a000, 1)}
for layer in view.each_layer():
    name = layer.source.split()[0]
    layer.visible = name in style
    if name in style:
        color, pattern = style[name]
        layer.fill_color = color
        layer.frame_color = color
        layer.dither_pattern = pattern

box = view.cellview(0).layout().top_cell().dbbox()
height = 800
width = int(height * box.width() / box.height())
view.zoom_box(box)
view.save_image(os.path.join(build, "reports", "place.png"), width, height)
print(f"wrote place.png, {width} x {height}")
sys.exit(0)
