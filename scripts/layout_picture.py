# Run by klayout -zz with -rd gds=..., -rd layers=... (a .lyp) and -rd png=...
import sys

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.zoom_fit()

# signal and via layers of the routed design must be present, since a GDS
# streamed with the wrong LEF paths loses its vias with only a warning
layout = view.active_cellview().layout()
top = layout.top_cell()
missing = []
for name, number in (("M2", 20), ("V1", 21), ("V2", 25), ("M3", 30), ("V3", 35), ("M4", 40), ("V4", 45), ("M5", 50)):
    index = layout.find_layer(number, 0)
    if index is None or top.begin_shapes_rec(index).at_end():
        missing.append(name)
if missing:
    print(f"no shapes on {', '.join(missing)} in {gds}")
    sys.exit(1)

box = top.dbbox()
width = 800
height = int(round(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"{png}: {width} x {height} px")
