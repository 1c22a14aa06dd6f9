#!/usr/bin/env python3
# ==============================================================================
# lef_full_obstruction.py : abstract copy obstructed over its pins
# ==============================================================================
#
# lef_full_obstruction.py BLOCK.lef BAD.lef

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
size = re.search(r"\n\s*SIZE ([\d.]+) BY ([\d.]+) ;", text)
obstruction = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
if not size or not obstruction:
    sys.exit("lef_full_obstruction.py: no SIZE or OBS section")

layers = re.findall(r"^\s*LAYER (\S+) ;", obstruction.group(1), re.M)
whole = f"     RECT  0 0 {size.group(1)} {size.group(2)} ;"
lines = []
for layer in layers:
    lines += [f"    LAYER {layer} ;", whole]
open(target, "w").write(text[:obstruction.start(1)] + "\n".join(lines) + text[obstruction.end(1):])
print(f"{len(layers)} layers ({layers[0]} to {layers[-1]}) obstructed over the whole block, pins included")
