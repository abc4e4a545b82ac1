import argparse
import collections
import concurrent.futures
import math
import os
import re
import subprocess
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("folder")
parser.add_argument("--deck", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--top", default="dclf_trial")
parser.add_argument("--block", default="dclf")
parser.add_argument("--depth", type=float, default=5.0)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=25.0)
parser.add_argument("--window", help="x0,y0,x1,y1 in um: only the tiles that touch it")
parser.add_argument("--block-only", action="store_true", help="check the block band alone and list its markers")
args = parser.parse_args()
args.folder = os.path.abspath(args.folder)
start = time.time()


def fail(text):
    print(f"FAIL trial_drc: {text}")
    sys.exit(1)


# frame
# The block is cut down to a band of the given depth inside each edge, and
# the top is kept whole. Shapes cut at the band's inner edge give markers of
# their own, which the block-only run gives as well.
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
block = layout.cell(args.block)
if top is None or block is None:
    fail(f"{args.gds} has no cell {args.top} or {args.block}")
placements = [inst for inst in top.each_inst() if inst.cell_index == block.cell_index()]
if len(placements) != 1:
    fail(f"{args.top} places {args.block} {len(placements)} times")
placement = placements[0]

with open(args.lef) as lef:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef.read(), re.M)
if size is None:
    fail(f"{args.lef} has no SIZE")
outline = db.DBox(0, 0, float(size.group(1)), float(size.group(2)))
depth = args.depth
bands = [
    db.DBox(outline.left, outline.bottom, outline.left + depth, outline.top),
    db.DBox(outline.right - depth, outline.bottom, outline.right, outline.top),
    db.DBox(outline.left, outline.bottom, outline.right, outline.bottom + depth),
    db.DBox(outline.left, outline.top - depth, outline.right, outline.top),
]
frame = layout.create_cell(f"{args.block}_frame")
for band in bands:
    frame.insert(db.CellInstArray(layout.clip(block.cell_index(), band.to_itype(layout.dbu)), db.Trans()))
placement.cell_index = frame.cell_index()

block_only = layout.create_cell("block_only")
block_only.insert(db.CellInstArray(frame.cell_index(), placement.trans))
top_only = layout.create_cell("top_only")
top_only.copy_shapes(top)
for inst in top.each_inst():
    if inst.cell_index != frame.cell_index():
        top_only.insert(inst)

# tiles
# The deck runs on one core at a time and slows down on the long merged
# wells of whole rows, so the frame is checked in square tiles, each in a
# run of its own. Tiles that fall inside the block's cut hold nothing.
os.makedirs(args.folder, exist_ok=True)
die = top.dbbox()
inner = placement.dcplx_trans * db.DBox(outline.left + depth, outline.bottom + depth, outline.right - depth, outline.top - depth)
jobs = []
columns = int(math.ceil(die.width() / args.tile - 1e-9))
rows = int(math.ceil(die.height() / args.tile - 1e-9))
for column in range(columns):
    for row in range(rows):
        tile = db.DBox(die.left + column * args.tile, die.bottom + row * args.tile,
                       min(die.right, die.left + (column + 1) * args.tile), min(die.top, die.bottom + (row + 1) * args.tile))
        if inner.contains(tile.p1) and inner.contains(tile.p2):
            continue
        if args.window and not tile.overlaps(db.DBox(*[float(value) for value in args.window.split(",")])):
            continue
        parts = (("block", block_only),) if args.block_only else (("merged", top), ("block", block_only), ("top", top_only))
        for name, cell in parts:
            clipped = layout.clip(cell.cell_index(), tile.to_itype(layout.dbu))
            gds = os.path.join(args.folder, f"{name}_{column}_{row}.gds")
            options = db.SaveLayoutOptions()
            options.select_cell(clipped)
            layout.write(gds, options)
            jobs.append((name, f"{column}_{row}", gds))
prepared = time.time() - start

# the kit's deck, on every tile of the three layouts
# The deck asks for eight threads, so each run is pinned to one core.
cores = sorted(os.sched_getaffinity(0))[: args.threads]


def check(job, core):
    name, tile, gds = job
    report = gds[:-4] + ".lyrdb"
    if os.path.exists(report):
        os.remove(report)
    with open(gds[:-4] + ".log", "w") as log:
        status = subprocess.run(
            ["taskset", "-c", str(core), "klayout", "-b", "-r", args.deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
            stdout=log,
            stderr=subprocess.STDOUT,
        ).returncode
    return job, status, report


markers = {"merged": collections.Counter(), "block": collections.Counter(), "top": collections.Counter()}
free = list(cores)
with concurrent.futures.ThreadPoolExecutor(max_workers=len(cores)) as pool:
    pending = set()
    queue = list(jobs)
    while queue or pending:
        while queue and free:
            core = free.pop()
            future = pool.submit(check, queue.pop(0), core)
            future.core = core
            pending.add(future)
        done, pending = concurrent.futures.wait(pending, return_when=concurrent.futures.FIRST_COMPLETED)
        for future in done:
            free.append(future.core)
            (name, tile, gds), status, report = future.result()
            if status != 0 or not os.path.exists(report):
                fail(f"the deck did not finish on {gds}, see its log")
            database = rdb.ReportDatabase()
            database.load(report)
            for item in database.each_item():
                category = database.category_by_id(item.category_id()).name()
                values = ";".join(sorted(value.to_s() for value in item.each_value()))
                markers[name][(tile, category, values)] += 1

with open(os.path.join(args.folder, "block_markers.txt"), "w") as listing:
    for (tile, category, value), count in sorted(markers["block"].items()):
        listing.write(f"{tile} {category} {count} {value}\n")
if args.block_only:
    print(f"block band: {sum(markers['block'].values())} markers in {len(jobs)} tiles, {time.time() - start:.0f} s")
    sys.exit(0)

# markers of the merged layout that neither part has on its own
new = markers["merged"] - markers["block"] - markers["top"]
by_rule = collections.Counter()
for (_, category, _), count in new.items():
    by_rule[category] += count
elapsed = time.time() - start
summary = (
    f"{sum(new.values())} new markers in the merged frame ({sum(markers['merged'].values())} merged, "
    f"{sum(markers['block'].values())} block only, {sum(markers['top'].values())} top only), "
    f"{len(jobs) // 3} tiles of {args.tile:g} um, block cut {depth:g} um inside its outline, {elapsed:.0f} s"
)
with open(os.path.join(args.folder, "new_markers.txt"), "w") as listing:
    for (tile, category, value), count in sorted(new.items()):
        listing.write(f"{tile} {category} {count} {value}\n")
if new:
    rules = ", ".join(f"{rule} {count}" for rule, count in by_rule.most_common(8))
    print(f"FAIL trial_drc: {summary}: {rules}")
    sys.exit(1)
print(f"PASS trial_drc: {summary}")
