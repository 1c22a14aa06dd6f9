#!/usr/bin/env python3
# ==============================================================================
# gds_spare_moved.py : GDS copy with one spare cell moved by a site
# ==============================================================================
#
# gds_spare_moved.py LAYOUT.gds LAYOUT.def BAD.gds --spare spare_000_and0 [--top tsd]

import argparse
import re
import sys

import klayout.db as db

PR_BOUNDARY = (189, 4)

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("placement")
parser.add_argument("target")
parser.add_argument("--spare", required=True)
parser.add_argument("--top", default="tsd")
arguments = parser.parse_args()
if not re.fullmatch(r"spare_\d{3}_\w+", arguments.spare):
    sys.exit(f"gds_spare_moved.py: {arguments.spare} is not a spare cell name")

# Spare cell and site width from the DEF
text = open(arguments.placement).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
site = int(re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) ", text, re.M).group(1))
component = re.search(rf"^\s*- {arguments.spare} (\S+)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M)
if component is None:
    sys.exit(f"gds_spare_moved.py: no placed {arguments.spare} in {arguments.placement}")
macro = component.group(1)
corner_um = (int(component.group(2)) / units, int(component.group(3)) / units)

# Instance of that cell whose placement boundary starts at the DEF corner
layout = db.Layout()
layout.read(arguments.source)
top = layout.cell(arguments.top)
cell = layout.cell(macro)
boundary = layout.find_layer(*PR_BOUNDARY)
if top is None or cell is None or boundary is None or cell.shapes(boundary).is_empty():
    sys.exit(f"gds_spare_moved.py: no {macro} with a placement boundary under {arguments.top}")
corner = db.Point(round(corner_um[0] / layout.dbu), round(corner_um[1] / layout.dbu))
found = [parent.child_inst() for parent in cell.each_parent_inst()
         if parent.parent_cell_index() == top.cell_index() and parent.child_inst().bbox(boundary).p1 == corner]
if len(found) != 1:
    sys.exit(f"gds_spare_moved.py: {len(found)} instances of {macro} at {corner_um}")
instance = found[0]
if instance.has_prop_id() and instance.property(1) not in (None, arguments.spare):
    sys.exit(f"gds_spare_moved.py: the instance at {corner_um} is named {instance.property(1)}")

step = round(site / units / layout.dbu)
instance.transform(db.Trans(step, 0))
layout.write(arguments.target)
print(f"moved {arguments.spare} ({macro}) from ({corner_um[0]:.2f}, {corner_um[1]:.2f}) "
      f"by {step * layout.dbu:.2f} um to the right")
