# Run by klayout -zz with -rd gds=..., -rd layers=... (a .lyp) and -rd png=...
import sys

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()

# The signal vias come from the technology LEF. A GDS streamed with the
# wrong LEF paths loses them with only a warning, while the grid's own vias,
# which the DEF defines, stay.
layout = view.active_cellview().layout()
top = layout.top_cell()
missing = []
for name in ("VIA_VIA12", "VIA_VIA23", "VIA_VIA34", "VIA_VIA45"):
    cell = layout.cell(name)
    if cell is None or cell.is_empty() or cell.parent_cells() == 0:
        missing.append(name)
if missing:
    print(f"{gds} has no routed vias {', '.join(missing)}")
    sys.exit(1)

# routing layers only, drawn as outlines over the die, so that the macros,
# the pin channels and the wiring density show at this size
shown = {20: 0xa0a0a0, 30: 0x4060ff, 40: 0x40c040, 50: 0xff8000, 60: 0xc040c0, 70: 0xffd000, 235: 0xffffff}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    number = node.source_layer
    node.visible = number in shown
    if number in shown:
        node.fill_color = shown[number]
        node.frame_color = shown[number]
        node.dither_pattern = 1
    view.set_layer_properties(layer, node)
    layer.next()
view.set_config("background-color", "#000000")

box = top.dbbox()
width = 800
height = int(round(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"{png}: {width} x {height} px")
