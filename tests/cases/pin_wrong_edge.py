#!/usr/bin/env python3
# ==============================================================================
# pin_wrong_edge.py : placed DEF with one stream pin on the east edge
# ==============================================================================
#
# pin_wrong_edge.py PLACED.def BAD.def
#
# Writes a copy of a placed DEF in which ts_data[5], a west-edge stream pin,
# sits on the east edge at the same height. The floorplan checker must reject
# the copy for that pin alone.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
east = die.group(3)

pins = re.search(r"\nPINS \d+ ;\n(.*?)\nEND PINS", text, re.S)
statements = pins.group(1).split(";")
moved = 0
for index, statement in enumerate(statements):
    if re.match(r"\s*- ts_data\[5\] ", statement):
        statements[index] = re.sub(r"(PLACED|FIXED) \( \d+ (\d+) \) \w+", rf"\1 ( {east} \2 ) W", statement)
        moved += statements[index] != statement
if moved != 1:
    sys.exit("pin_wrong_edge.py: ts_data[5] not found in the placed DEF")

text = text[:pins.start(1)] + ";".join(statements) + text[pins.end(1):]
open(target, "w").write(text)
