import argparse
import collections
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--tech", required=True, help="KLayout technology with the LEF/DEF reader's layer map and LEF files")
parser.add_argument("--def", dest="def_file", help="the final DEF: every pin drawn and joined to its net's wire")
parser.add_argument("--lef", help="the abstract: its pin shapes equal the drawn pin metal")
parser.add_argument("--cell", default="dclf")
args = parser.parse_args()
if not args.def_file and not args.lef:
    parser.error("give --def, --lef or both")

results = []


def result(name, ok, text):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")


def finish():
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    sys.exit(0 if results and all(results) else 1)


def listing(misses, count=int(os.environ.get("PIN_METAL_LIST", "6"))):
    return "; ".join(misses[:count]) + (f"; and {len(misses) - count} more" if len(misses) > count else "")


technology = db.Technology()
technology.load(os.path.abspath(args.tech))
with open(args.tech) as tech:
    entries = dict(
        (name, (int(layer), int(datatype)))
        for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", tech.read())
    )
metals = [name[: -len(".PIN")] for name in entries if name.endswith(".PIN") and name[: -len(".PIN")] in entries]

# the block's GDS
layout = db.Layout()
layout.read(args.gds)
cell = layout.cell(args.cell)
if cell is None:
    result("pin_metal", False, f"{args.gds} has no cell {args.cell}")
    finish()
scale = db.CplxTrans(layout.dbu)
drawn = {}
pins = {}
for name in metals:
    index = layout.find_layer(*entries[name])
    drawn[name] = index
    pin_index = layout.find_layer(*entries[f"{name}.PIN"])
    if pin_index is not None:
        for shape in cell.shapes(pin_index).each():
            pins.setdefault(name, []).append(shape.dbbox())


def drawn_near(name, box):
    """drawn metal of the block's own cell around a box, merged"""
    region = db.Region()
    if drawn[name] is None:
        return region
    search = box.enlarged(1.0, 1.0)
    for shape in cell.shapes(drawn[name]).each_touching(search.to_itype(layout.dbu)):
        region.insert(shape.polygon)
    return region.merged()


def covered(name, box):
    return (db.Region(box.to_itype(layout.dbu)) - drawn_near(name, box)).is_empty()


# every DEF pin drawn over its whole shape and joined to its net's wire
# The DEF is read with net names on its shapes. The drawn metal that covers a
# pin must reach beyond the pin into the net's own wire on that layer, so a
# drawn copy of the pin alone, or a wire of the stream that is missing, fails.
if args.def_file:
    options = technology.load_layout_options
    options.lefdef_config.produce_net_names = True
    options.lefdef_config.net_property_name = "net"
    options.lefdef_config.produce_cell_outlines = False
    def_path = os.path.abspath(args.def_file)
    here = os.getcwd()
    os.chdir(os.path.dirname(def_path))
    reference = db.Layout()
    reference.read(def_path, options)
    os.chdir(here)
    top = reference.top_cell()
    with open(args.def_file) as def_text:
        text = def_text.read()
    pins_section = re.search(r"^PINS \d+ ;$(.*?)^END PINS$", text, re.M | re.S)
    nets_section = re.search(r"^NETS \d+ ;$(.*?)^END NETS$", text, re.M | re.S)
    if pins_section is None or nets_section is None:
        result("pin_metal", False, f"{args.def_file} has no PINS or NETS section")
        finish()
    uses = {}
    for entry in pins_section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+).*?\+\s+USE\s+(\w+)", entry, re.S)
        if match:
            uses[match.group(2)] = match.group(3)
    loads = {}
    for entry in nets_section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match:
            terminals = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", match.group(2).split("+")[0])
            loads[match.group(1)] = sum(1 for owner in terminals if owner != "PIN")
    signal = 0
    supply = 0
    unconnected = []
    misses = []
    for name in metals:
        pin_index = reference.find_layer(*entries[f"{name}.PIN"])
        wire_index = reference.find_layer(*entries[name])
        if pin_index is None:
            continue
        wires = collections.defaultdict(db.Region)
        if wire_index is not None:
            for shape in top.shapes(wire_index).each():
                wires[shape.property("net")].insert(shape.dpolygon.to_itype(layout.dbu))
        for shape in top.shapes(pin_index).each():
            net = shape.property("net")
            box = shape.dbbox()
            label = f"{net} on {name} at ({box.left:.3f}, {box.bottom:.3f})"
            if net not in uses:
                misses.append(f"{label} is not among the DEF's pins")
                continue
            if uses[net] != "SIGNAL":
                supply += 1
            elif loads.get(net, 0) == 0:
                unconnected.append(net)
            else:
                signal += 1
            if name not in pins or not any(pin == box for pin in pins[name]):
                misses.append(f"{label} has no pin shape in the GDS")
            elif not covered(name, box):
                misses.append(f"{label} is not drawn over its whole shape")
            elif uses[net] == "SIGNAL" and net not in unconnected:
                pin_region = db.Region(box.to_itype(layout.dbu))
                metal = drawn_near(name, box).interacting(pin_region)
                beyond = (wires[net] & drawn_near(name, box)) - pin_region
                if metal.interacting(beyond).is_empty():
                    misses.append(f"{label} is drawn but not joined to the net's wire")
    if signal == 0:
        misses.append(f"{args.def_file} has no signal pin")
    text = (f"{signal} signal pins of the DEF drawn in the GDS and joined to their nets' wires, "
            f"{len(unconnected)} pins of nets without a load drawn ({', '.join(unconnected)}), {supply} supply pin shapes drawn")
    result("pin_metal", not misses, listing(misses) if misses else text)

# the abstract's pins against the drawn pin metal
if args.lef:
    with open(args.lef) as lef:
        text = lef.read()
    shapes = []
    for pin, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
        layer = None
        for line in body.splitlines():
            line = line.strip()
            match = re.match(r"LAYER (\S+) ;", line)
            if match:
                layer = match.group(1)
            match = re.match(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if match:
                shapes.append((pin, layer, db.DBox(*[float(value) for value in match.groups()])))
    misses = []
    found = collections.Counter()
    for pin, layer, box in shapes:
        if layer not in metals:
            misses.append(f"{pin} on {layer}, which is no metal layer of the kit")
        elif layer not in pins or not any(shape == box for shape in pins[layer]):
            misses.append(f"{pin} on {layer} at ({box.left:.3f}, {box.bottom:.3f}) has no equal pin shape in the GDS")
        elif not covered(layer, box):
            misses.append(f"{pin} on {layer} at ({box.left:.3f}, {box.bottom:.3f}) is not drawn metal in the GDS")
        else:
            found[layer] += 1
    extra = sum(len(boxes) for boxes in pins.values()) - sum(found.values())
    if not shapes:
        misses.append(f"{args.lef} has no pin shape")
    elif extra > 0 and not misses:
        misses.append(f"the GDS has {extra} pin shapes that the abstract lacks")
    summary = ", ".join(f"{layer} {count}" for layer, count in sorted(found.items()))
    result("abstract_metal", not misses, listing(misses) if misses else
           f"{len(shapes)} pin shapes of the abstract equal the GDS's pin shapes and are drawn metal ({summary})")

finish()
