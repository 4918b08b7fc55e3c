#!/usr/bin/env python3
# =============================================================================
# seam_m3_ends.py    Draw two M3 line ends across the pair's seam
# =============================================================================

import os
import sys

import klayout.db as db

if len(sys.argv) not in (2, 3):
    sys.exit("usage: tests/faults/seam_m3_ends.py GDS [SEAM_Y]")
gds = sys.argv[1]
seam_y = float(sys.argv[2]) if len(sys.argv) == 3 else 108.0

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
die = top.dbbox()

# Two line ends 10 nm apart across the seam, each legal on its own side, on a
# spot of the seam with no M3 within 0.3 um, as seam_drc.sh --fault draws
# them. They are 36 nm wide because the deck's M3 spacing rules skip shorter
# edges.
m3 = layout.layer(30, 0)
taken = db.Region(top.begin_shapes_rec_touching(m3, db.DBox(die.left, seam_y - 1, die.right, seam_y + 1)))
x = die.center().x
while x < die.right - 1.0:
    spot = db.DBox(x - 0.3, seam_y - 0.8, x + 0.336, seam_y + 0.8).to_itype(layout.dbu)
    if taken.interacting(db.Region(spot)).is_empty():
        break
    x += 0.036
else:
    sys.exit(f"seam_m3_ends: no free M3 spot on the seam of {gds}")
top.shapes(m3).insert(db.DBox(x, seam_y - 0.5, x + 0.036, seam_y - 0.005))
top.shapes(m3).insert(db.DBox(x, seam_y + 0.005, x + 0.036, seam_y + 0.5))

# The new file replaces the old rather than being written through it
layout.write(gds + ".fault.gds")
os.replace(gds + ".fault.gds", gds)
print(f"seam_m3_ends: M3 line ends at x {x:.3f}, y {seam_y - 0.005:.3f} and {seam_y + 0.005:.3f} in {gds}")
