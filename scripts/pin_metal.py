import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds_in")
parser.add_argument("gds_out")
parser.add_argument("--tech", required=True, help="the kit's KLayout technology, for its layer map")
parser.add_argument("--cell", default="dclf")
args = parser.parse_args()


def fail(text):
    print(f"FAIL pin_metal_draw: {text}")
    sys.exit(1)


# layers from the kit's LEF/DEF layer map
# Each routing layer that has a pin purpose gets its pins copied to the
# layer's drawn purpose.
with open(args.tech) as tech:
    entries = dict(
        (name, (int(layer), int(datatype)))
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", tech.read())
    )
metals = sorted(name[: -len(".PIN")] for name in entries if name.endswith(".PIN") and name[: -len(".PIN")] in entries)
if not metals:
    fail(f"{args.tech} maps no layer with a pin purpose")

layout = db.Layout()
layout.read(args.gds_in)
cell = layout.cell(args.cell)
if cell is None:
    fail(f"{args.gds_in} has no cell {args.cell}")

# pins as drawn metal
# The stream writes a DEF pin only on its layer's pin datatype, so the pin's
# part beyond the block's wire is absent from mask data. Only the block's
# own pins are copied: the kit's cells draw their pins already.
counts = []
for name in metals:
    pin = layout.find_layer(*entries[f"{name}.PIN"])
    if pin is None or cell.shapes(pin).is_empty():
        continue
    drawn = layout.layer(*entries[name])
    shapes = cell.shapes(pin)
    cell.shapes(drawn).insert(shapes)
    counts.append(f"{name} {shapes.size()}")
if not counts:
    fail(f"{args.cell} has no pin shapes on {', '.join(metals)}")

layout.write(args.gds_out)
print(f"pin_metal_draw: pin shapes drawn on {', '.join(counts)}")
