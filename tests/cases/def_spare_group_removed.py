#!/usr/bin/env python3
# ==============================================================================
# def_spare_group_removed.py : placed DEF without its most needed spare group
# ==============================================================================
#
# def_spare_group_removed.py PLACED.def BAD.def --lef CELLS.lef
#
# Writes a copy of a placed DEF without one spare group: its cells, its tie
# nets and its pins on other nets. The group taken out is the one whose loss
# leaves the most logic cells without a whole group within 200 um, the lowest
# number on a tie. The floorplan checker must reject the copy for the spare
# reach alone.

import argparse
import bisect
import re
import sys
from collections import defaultdict

REACH_UM = 200.0

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--lef", action="append", required=True)
arguments = parser.parse_args()


def stop(message):
    sys.exit(f"def_spare_group_removed.py: {message}")


sizes = {}
for path in arguments.lef:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

text = open(arguments.source).read()
dbu = int(re.search(r"\nUNITS DISTANCE MICRONS (\d+) ;", text).group(1))
reach = REACH_UM * dbu

# ------------------------------------------------------------------------------
# Groups and logic cells
# ------------------------------------------------------------------------------

components = re.search(r"\nCOMPONENTS (\d+) ;\n(.*?)\nEND COMPONENTS", text, re.S)
groups = defaultdict(list)
logic = []
for line in components.group(2).split("\n"):
    found = re.fullmatch(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (N|S|FN|FS) ;", line)
    if not found:
        if re.match(r"\s*- \S+ (RM_IHPSG13|sg13g2_fill|sg13g2_decap)", line):
            continue
        stop(f"unparsed component: {line.strip()}")
    name, master, x, y, _ = found.groups()
    if master.startswith(("RM_IHPSG13", "sg13g2_fill", "sg13g2_decap")):
        continue
    if master not in sizes:
        stop(f"{master} is in no LEF")
    width, height = sizes[master]
    centre = (int(x) + width * dbu / 2, int(y) + height * dbu / 2)
    spare = re.fullmatch(r"(spare_\d+)_\w+", name)
    if spare:
        groups[spare.group(1)].append(centre)
    else:
        logic.append(centre)
if not groups:
    stop("the DEF holds no spare group")

# ------------------------------------------------------------------------------
# Cells that one group alone reaches
# ------------------------------------------------------------------------------

# Manhattan distance to the farthest cell of a group, from the extremes of
# x + y and x - y over its cell centres
spans = {}
for group, centres in groups.items():
    sums = [x + y for x, y in centres]
    differences = [x - y for x, y in centres]
    spans[group] = (min(sums), max(sums), min(differences), max(differences))

logic.sort()
columns = [x for x, _ in logic]
reached_by = defaultdict(list)
for group, (sum_low, sum_high, difference_low, difference_high) in sorted(spans.items()):
    x_low = (sum_low + difference_low) / 2 - reach
    x_high = (sum_high + difference_high) / 2 + reach
    for index in range(bisect.bisect_left(columns, x_low), len(columns)):
        x, y = logic[index]
        if x > x_high:
            break
        if max(sum_high - x - y, x + y - sum_low, difference_high - x + y, x - y - difference_low) <= reach:
            reached_by[index].append(group)

alone = {group: 0 for group in groups}
for index in range(len(logic)):
    if len(reached_by[index]) == 1:
        alone[reached_by[index][0]] += 1
group = max(sorted(alone), key=lambda name: alone[name])
if alone[group] == 0:
    stop("every logic cell keeps a whole group within 200 um whichever single group is taken out")
print(f"def_spare_group_removed.py: {group} taken out, {alone[group]} logic cells are left "
      f"without a whole group within {REACH_UM:.0f} um")

# ------------------------------------------------------------------------------
# Copy without the group
# ------------------------------------------------------------------------------

prefix = re.escape(group) + r"_\w+"
kept = [line for line in components.group(2).split("\n") if not re.match(rf"\s*- {prefix} ", line)]
removed_cells = components.group(2).count("\n") + 1 - len(kept)
text = (text[:components.start(1)] + str(int(components.group(1)) - removed_cells)
        + text[components.end(1):components.start(2)] + "\n".join(kept) + text[components.end(2):])

nets = re.search(r"\nNETS (\d+) ;\n(.*?)\nEND NETS", text, re.S)
statements = re.split(r"(?<=;)\n", nets.group(2))
kept = []
for statement in statements:
    if re.match(rf"\s*- {re.escape(group)}_tie[0-3]_low ", statement):
        continue
    statement = re.sub(rf" ?\( {prefix} \w+ \)", "", statement)
    kept.append("\n".join(line for line in statement.split("\n") if line.strip()))
removed_nets = len(statements) - len(kept)
text = (text[:nets.start(1)] + str(int(nets.group(1)) - removed_nets)
        + text[nets.end(1):nets.start(2)] + "\n".join(kept) + text[nets.end(2):])

if removed_cells != len(groups[group]) or removed_nets != 4 or re.search(rf"\b{re.escape(group)}_", text):
    stop(f"{group} was not taken out whole ({removed_cells} cells, {removed_nets} tie nets)")
open(arguments.target, "w").write(text)
