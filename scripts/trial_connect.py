import argparse
import os
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds", help="the merged trial layout")
parser.add_argument("def_file", help="the trial top's DEF")
parser.add_argument("--lef", required=True, help="the block's abstract")
parser.add_argument("--tech", required=True, help="the trial's KLayout technology, for its layer map and LEF files")
parser.add_argument("--top", default="dclf_trial")
parser.add_argument("--block", default="dclf")
parser.add_argument("--instance", default="u_dclf")
parser.add_argument("--inside", type=float, default=5.0)
parser.add_argument("--outside", type=float, default=10.0)
args = parser.parse_args()
start = time.time()


def fail(text):
    print(f"FAIL trial_connect: {text}")
    sys.exit(1)


# layers from the layer map
# Each via layer Vn joins Mn below to Mn+1 above, as the kit's names say.
with open(args.tech) as tech:
    entries = dict(
        (name, (int(layer), int(datatype)))
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", tech.read())
    )
metals = sorted((name for name in entries if re.fullmatch(r"M\d+", name)), key=lambda name: int(name[1:]))
vias = [name for name in entries if re.fullmatch(r"V\d+", name) and f"M{name[1:]}" in entries and f"M{int(name[1:]) + 1}" in entries]
if not metals or not vias:
    fail(f"{args.tech} maps no metal or via layers")

# the block's signal pins, from its abstract
with open(args.lef) as lef:
    text = lef.read()
pins = {}
for pin, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
    if re.search(r"USE (POWER|GROUND) ;", body):
        continue
    layer = re.search(r"LAYER (\S+) ;", body)
    rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body)
    if layer is None or rect is None:
        fail(f"{args.lef} gives pin {pin} no layer or shape")
    pins[pin] = (layer.group(1), db.DBox(*[float(value) for value in rect.groups()]))
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
if not pins or size is None:
    fail(f"{args.lef} has no signal pin or no SIZE")
outline = db.DBox(0, 0, float(size.group(1)), float(size.group(2)))

# the top's nets on the block's pins, with their routed shapes
with open(args.def_file) as def_text:
    nets_section = re.search(r"^NETS \d+ ;$(.*?)^END NETS$", def_text.read(), re.M | re.S)
if nets_section is None:
    fail(f"{args.def_file} has no NETS section")
net_of = {}
for entry in nets_section.group(1).split(";"):
    match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
    if match:
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0]):
            if owner == args.instance:
                net_of[pin] = match.group(1)
missing = sorted(set(pins) - set(net_of))
if missing:
    fail(f"{len(missing)} pins of the block have no top net: {', '.join(missing[:6])}")

technology = db.Technology()
technology.load(os.path.abspath(args.tech))
options = technology.load_layout_options
options.lefdef_config.produce_net_names = True
options.lefdef_config.net_property_name = "net"
options.lefdef_config.produce_cell_outlines = False
def_path = os.path.abspath(args.def_file)
here = os.getcwd()
os.chdir(os.path.dirname(def_path))
routed = db.Layout()
routed.read(def_path, options)
os.chdir(here)
wanted = set(net_of.values())
top_wires = {}
for name in metals:
    index = routed.find_layer(*entries[name])
    if index is None:
        continue
    for shape in routed.top_cell().shapes(index).each():
        net = shape.property("net")
        if net in wanted:
            top_wires.setdefault(net, []).append((name, shape.dbbox()))

# the merged layout around the outline
# The top is kept in a ring from inside the outline to outside it, which
# holds each pin's top wire and the block's wire behind it, and is flattened
# so that every net is one flat net.
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
block = layout.cell(args.block)
if top is None or block is None:
    fail(f"{args.gds} has no cell {args.top} or {args.block}")
placements = [inst for inst in top.each_inst() if inst.cell_index == block.cell_index()]
if len(placements) != 1:
    fail(f"{args.top} places {args.block} {len(placements)} times")
place = placements[0].dcplx_trans
edge = place * outline
inside, outside = args.inside, args.outside
bands = [
    db.DBox(edge.left - outside, edge.bottom - outside, edge.left + inside, edge.top + outside),
    db.DBox(edge.right - inside, edge.bottom - outside, edge.right + outside, edge.top + outside),
    db.DBox(edge.left - outside, edge.bottom - outside, edge.right + outside, edge.bottom + inside),
    db.DBox(edge.left - outside, edge.top - inside, edge.right + outside, edge.top + outside),
]
ring = layout.create_cell("connect_ring")
for band in bands:
    ring.insert(db.CellInstArray(layout.clip(top.cell_index(), band.to_itype(layout.dbu)), db.Trans()))

# where each pin's block wire lies
# A pin whose drawn metal reaches no further wire of the block (an unread
# input) is probed on the pin itself, which must then be drawn metal. The
# wire is probed on its part inside the ring, since a long wire's middle
# lies beyond it.
probes = {}
misses = []
inner = db.Region(outline.to_itype(layout.dbu)) - db.Region(outline.enlarged(-inside, -inside).to_itype(layout.dbu))
for pin, (layer, box) in pins.items():
    index = layout.find_layer(*entries[layer])
    pin_region = db.Region(box.to_itype(layout.dbu))
    drawn = db.Region()
    if index is not None:
        for shape in block.shapes(index).each_touching(box.to_itype(layout.dbu)):
            drawn.insert(shape.polygon)
    beyond = [polygon for polygon in (drawn - pin_region).each() if polygon.is_box()]
    beyond = [polygon for polygon in beyond if not drawn.interacting(pin_region).interacting(db.Region(polygon)).is_empty()]
    near = db.Region(beyond[0]) & inner if beyond else db.Region()
    if beyond and not near.is_empty():
        probes[pin] = (layer, place * near.bbox().to_dtype(layout.dbu).center(), "wire")
    elif beyond:
        misses.append(("pins whose block wire lies beyond the ring", f"{pin} on {layer}"))
    elif (pin_region - drawn).is_empty():
        probes[pin] = (layer, place * box.center(), "pin")
    else:
        misses.append(("pins not drawn metal in the block", f"{pin} on {layer}"))
ring.flatten(-1, True)

extractor = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, ring, []))
regions = {}
for name in metals + vias:
    index = layout.find_layer(*entries[name])
    if index is not None:
        regions[name] = extractor.make_layer(index, name)
for name in metals:
    if name in regions:
        extractor.connect(regions[name])
for name in vias:
    below, above = f"M{name[1:]}", f"M{int(name[1:]) + 1}"
    if name in regions and below in regions and above in regions:
        extractor.connect(regions[below], regions[name])
        extractor.connect(regions[name], regions[above])
extractor.extract_netlist()


def probe(layer, point):
    if layer not in regions:
        return None
    return extractor.probe_net(regions[layer], point)


# each top net against its pin's block wire
# The top wire is probed on the shape of its own route nearest to the pin.
joined = {"wire": 0, "pin": 0}
for pin, (layer, box) in sorted(pins.items()):
    if pin not in probes:
        continue
    net = net_of[pin]
    target = place * box
    shapes = top_wires.get(net, [])
    if not shapes:
        misses.append(("top nets without a routed shape", net))
        continue
    wire_layer, wire_box = min(shapes, key=lambda item: item[1].center().distance(target.center()))
    block_layer, block_point, kind = probes[pin]
    if not db.DBox(edge.left - outside, edge.bottom - outside, edge.right + outside, edge.top + outside).contains(wire_box.center()):
        misses.append(("top nets without a routed shape near their pin", net))
        continue
    top_net = probe(wire_layer, wire_box.center())
    block_net = probe(block_layer, block_point)
    if top_net is None or block_net is None:
        misses.append(("pins with no metal at the top wire or at the block's probe", pin))
    elif top_net.cluster_id != block_net.cluster_id:
        misses.append((f"top nets that do not reach the block's {kind} behind their pin", net))
    else:
        joined[kind] += 1

elapsed = time.time() - start
total = len(pins)
summary = (
    f"{joined['wire'] + joined['pin']} of {total} top nets joined to the block on the drawn metal and vias: "
    f"{joined['wire']} to the block's wire behind their pin, {joined['pin']} to the drawn metal of a pin that has no "
    f"further wire in the block, {elapsed:.0f} s"
)
if misses:
    kinds = {}
    for kind, name in misses:
        kinds.setdefault(kind, []).append(name)
    listing = "; ".join(f"{len(names)} {kind} ({', '.join(names[:4])}{', ...' if len(names) > 4 else ''})" for kind, names in kinds.items())
    print(f"FAIL trial_connect: {len(misses)} of {total} pins: {listing}")
    sys.exit(1)
print(f"PASS trial_connect: {summary}")
