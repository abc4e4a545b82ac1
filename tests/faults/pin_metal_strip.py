import argparse
import re

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds_in")
parser.add_argument("gds_out")
parser.add_argument("--tech", required=True)
parser.add_argument("--cell", default="dclf")
parser.add_argument("--cut", help="a pin whose net's own wire is taken off around it; without it every pin loses its drawn copy")
args = parser.parse_args()

with open(args.tech) as tech:
    entries = dict(
        (name, (int(layer), int(datatype)))
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", tech.read())
    )

layout = db.Layout()
layout.read(args.gds_in)
cell = layout.cell(args.cell)
changed = 0
for name in [key[: -len(".PIN")] for key in entries if key.endswith(".PIN")]:
    pin = layout.find_layer(*entries[f"{name}.PIN"])
    drawn = layout.find_layer(*entries[name]) if name in entries else None
    label = layout.find_layer(*entries[f"{name}.LABEL"]) if f"{name}.LABEL" in entries else None
    if pin is None or drawn is None:
        continue
    boxes = [shape.bbox() for shape in cell.shapes(pin).each()]
    if args.cut:
        # the drawn copy stays, and the wire that it overlaps goes
        texts = [shape for shape in cell.shapes(label).each() if shape.is_text() and shape.text_string == args.cut] if label is not None else []
        for text in texts:
            box = next(box for box in boxes if box.contains(text.text_pos))
            for shape in list(cell.shapes(drawn).each_touching(box)):
                if shape.bbox() != box:
                    cell.shapes(drawn).erase(shape)
                    changed += 1
    else:
        # release 2.0's stream, with each pin on its pin datatype alone
        pins = set(boxes)
        for shape in list(cell.shapes(drawn).each()):
            if shape.is_box() and shape.box in pins:
                cell.shapes(drawn).erase(shape)
                changed += 1
if changed == 0:
    raise SystemExit("no shape was taken off")
layout.write(args.gds_out)
print(f"{changed} drawn shapes taken off")
