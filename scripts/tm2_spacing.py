#!/usr/bin/env python3
# ==============================================================================
# tm2_spacing.py : TopMetal2 wide-line spacing (TM2.bR) on the GDS
# ==============================================================================
#
# tm2_spacing.py LAYOUT.gds [--top tsd]
#
# Where a TopMetal2 line wider than 5 um runs beside another line for more
# than 50 um, the two must be at least 5 um apart.

import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0
REPORT_UM = 20.0

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", default="tsd")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.cell(arguments.top)
if top is None:
    print(f"FAIL: no cell {arguments.top} in {arguments.gds}")
    print("tm2_spacing: FAIL")
    sys.exit(1)
layer = layout.find_layer(*TOPMETAL2)
if layer is None:
    print(f"FAIL: no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]}) in {arguments.gds}")
    print("tm2_spacing: FAIL")
    sys.exit(1)


def dbu(um):
    return int(round(um / layout.dbu))


lines = db.Region(top.begin_shapes_rec(layer)).merged()
wide = lines.sized(-dbu(WIDE_UM / 2)).sized(dbu(WIDE_UM / 2))
print(f"TopMetal2 polygons: {lines.count()}, wide parts (over {WIDE_UM} um): {wide.count()}")
if lines.is_empty():
    print("FAIL: the layout holds no TopMetal2")
    print("tm2_spacing: FAIL")
    sys.exit(1)

# Neighbours of wide parts with a parallel run over RUN_UM, up to REPORT_UM away.
# Shielding is off because every wide part also stands in the other layer.
pairs = lines.separation_check(wide, dbu(REPORT_UM), False, db.Region.Projection, None, dbu(RUN_UM) + 1, None, False)
places = {}
for pair in pairs.each():
    places[pair.bbox().to_s()] = pair
distances = sorted(((pair.distance() * layout.dbu, pair) for pair in places.values()), key=lambda item: item[0])
if distances:
    nearest = distances[0][0]
    print(f"FIGURE tm2_wide_space_um={nearest:.3f}")
else:
    print(f"FIGURE tm2_wide_space_um=none within {REPORT_UM} um")

violations = [(distance, pair) for distance, pair in distances if distance < SPACE_UM]
for distance, pair in violations[:20]:
    box = pair.bbox()
    print(f"FAIL: {distance:.3f} um between TopMetal2 lines at "
          f"({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f}) to "
          f"({box.right * layout.dbu:.2f}, {box.top * layout.dbu:.2f})")
if violations:
    print(f"tm2_spacing: FAIL, {len(violations)} places under {SPACE_UM} um")
    sys.exit(1)
print(f"tm2_spacing: PASS, no wide TopMetal2 line within {SPACE_UM} um of another over {RUN_UM} um")
