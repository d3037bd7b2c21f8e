#!/usr/bin/env python3
# TopMetal2 spacing of the kit's recommended rule TM2.bR (layout rules,
# section 5.25 TopMetal2): 5.0 um between TopMetal2 lines where at least one
# of them is wider than 5.0 um and they run side by side for more than 50.0 um.
# The values are those of the kit's KLayout DRC deck (TM2_bR, TM2_bR_w,
# TM2_bR_cr), which leaves out TopMetal2 inside inductor marks.
# Run with the klayout module: $PYTHON_EXE flow/checks/tm2_spacing.py GDS
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0

if len(sys.argv) != 2:
    sys.exit("usage: tm2_spacing.py GDS")

layout = db.Layout()
try:
    layout.read(sys.argv[1])
except RuntimeError as error:
    print(f"FAIL TM2.bR: {sys.argv[1]} unreadable: {error}")
    sys.exit(1)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"FAIL TM2.bR: {len(tops)} top cells in {sys.argv[1]}")
    sys.exit(1)
top = tops[0]
dbu = layout.dbu


def shapes(layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


topmetal2 = shapes(TOPMETAL2)
if topmetal2.is_empty():
    print(f"FAIL TM2.bR: no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]}) in {top.name}")
    sys.exit(1)

# lines wider than 5 um: an opening by half the width removes the rest
lines = topmetal2 - shapes(INDUCTOR)
half = round(WIDTH_UM / 2 / dbu)
wide = lines.sized(-half).sized(half)
pairs = topmetal2.separation_check(wide, round(SPACE_UM / dbu), False, db.Region.Euclidian, None,
                                   round(RUN_UM / dbu) + 1, None)

print(f"TopMetal2 of {top.name}: {topmetal2.count()} shapes, {wide.count()} parts wider than {WIDTH_UM} um")
for pair in list(pairs.each())[:20]:
    box = pair.bbox()
    print(f"  space {pair.distance() * dbu:.2f} um over ({box.left * dbu:.2f} {box.bottom * dbu:.2f}) "
          f"to ({box.right * dbu:.2f} {box.top * dbu:.2f})")
if pairs.count():
    print(f"FAIL TM2.bR: {pairs.count()} places closer than {SPACE_UM} um")
    sys.exit(1)
print(f"PASS TM2.bR: no TopMetal2 line within {SPACE_UM} um of a wider one over more than {RUN_UM} um")
