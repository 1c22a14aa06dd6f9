#!/usr/bin/env python3
# ==============================================================================
# gds_tm2_close.py : GDS copy with a wide TopMetal2 line 3 um from a tap bar
# ==============================================================================
#
# gds_tm2_close.py LAYOUT.gds BAD.gds [--top tsd]

import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--top", default="tsd")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.source)
top = layout.cell(arguments.top)
layer = layout.find_layer(134, 0)
bars = db.Region(top.begin_shapes_rec(layer)).merged()
if layer is None or bars.is_empty():
    sys.exit("gds_tm2_close.py: no TopMetal2 in the layout")

# A 10 um line, 100 um long, 3 um inside the inner south bar
middle = top.bbox().center().y
inner = max((polygon.bbox() for polygon in bars.each() if polygon.bbox().bottom < middle), key=lambda box: box.top)
um = int(round(1 / layout.dbu))
line = db.Box(inner.left, inner.top + 3 * um, inner.left + 100 * um, inner.top + 13 * um)
top.shapes(layer).insert(line)
layout.write(arguments.target)
print(f"TopMetal2 line added at {line.to_dtype(layout.dbu)}")
