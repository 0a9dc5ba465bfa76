#!/usr/bin/env python3
# ---------------------------------------------------------------
# fe_drawn_poly.py : ECO GDS with one poly rectangle drawn in
# ---------------------------------------------------------------

# Usage: fe_drawn_poly.py ECO_GDS CLEAN_GDS DRAWN_GDS

import sys

import klayout.db as db

POLY = db.LayerInfo(66, 20)

# 0.15 um by 1 um, 10 um inside the lower left corner of the top cell
OFFSET = 10.0
WIDTH  = 0.15
HEIGHT = 1.0

source, clean, drawn = sys.argv[1:4]

layout = db.Layout()
layout.read(source)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"{source}: {len(tops)} top cells, expected 1")
top = tops[0]

# Clean copy, read and written again, which must compare equal
layout.write(clean)

corner = top.dbbox().p1
rectangle = db.DBox(corner.x + OFFSET, corner.y + OFFSET, corner.x + OFFSET + WIDTH, corner.y + OFFSET + HEIGHT)

# The rectangle must lie clear of existing poly, or it changes nothing
poly = layout.layer(POLY)
window = rectangle.enlarged(1.0, 1.0).to_itype(layout.dbu)
if not top.begin_shapes_rec_touching(poly, window).at_end():
    sys.exit(f"{source}: poly already lies within 1 um of {rectangle}")

top.shapes(poly).insert(rectangle)
layout.write(drawn)
print(f"fe_drawn_poly: {drawn} has poly {rectangle} in {top.name}")
