import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.cell("dclf_trial")
block = next(inst for inst in top.each_inst() if inst.cell.name == "dclf")
origin = block.dcplx_trans.disp

# deliberate test bug: a top M4 line inside the east edge, 0.012 um above the
# block's own M4 wire of m_axis_tdata[115] at y = 135.696 to 135.720 um
line = db.DBox(181.700, 135.732, 181.860, 135.756).moved(origin)
top.shapes(layout.layer(40, 0)).insert(line)
print(f"line at {line}")
layout.write(target)
