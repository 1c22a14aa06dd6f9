#!/usr/bin/env python3
# ==============================================================================
# spare_usage.py : spare cells of a layout and those in use
# ==============================================================================
#
# spare_usage.py LAYOUT.def --lef CELLS.lef [--lef ...]
#
# A spare cell is in use when one of its inputs is off its group's tie nets
# (the flip-flops' CLK aside) or one of its outputs is connected, a tie cell's
# output counting only where it leaves the group.

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"(spare_\d+)_([a-z]+\d*)")

parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("--lef", action="append", required=True)
arguments = parser.parse_args()


def stop(message):
    print(f"FAIL: {message}")
    sys.exit(1)


for path in [arguments.layout] + arguments.lef:
    if not os.path.isfile(path):
        stop(f"{path} is missing")

# ------------------------------------------------------------------------------
# Pin directions
# ------------------------------------------------------------------------------

inputs, outputs, supplies = defaultdict(set), defaultdict(set), defaultdict(set)
for path in arguments.lef:
    macro = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro, pin = words[1], None
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and pin:
            (outputs if words[1] == "OUTPUT" else inputs)[macro].add(pin)
        elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
            supplies[macro].add(pin)
        elif words[0] == "END" and words[1:] == [macro]:
            macro = pin = None

# ------------------------------------------------------------------------------
# Components and nets
# ------------------------------------------------------------------------------

# Only the component and net statements are read. Every line in them must
# parse: a net's connections come first, then its attributes and wiring on
# lines that begin with '+' or NEW.
masters = {}
net_of = {}
members_of = defaultdict(list)
sections = set()
section = None
statement = []
net = None
in_wiring = False
for number, line in enumerate(open(arguments.layout), 1):
    words = line.split()
    if not words:
        continue
    if section is None:
        if words[0] in ("COMPONENTS", "NETS") and len(words) == 3 and words[2] == ";":
            section = words[0]
            sections.add(section)
        continue
    if ";" in words[:-1]:
        stop(f"line {number}: unparsed {section.lower()} line: {line.strip()[:120]}")
    if words == ["END", section]:
        if statement or net is not None:
            stop(f"line {number}: {section} ends inside a statement")
        section = None
        continue
    if section == "COMPONENTS":
        statement.extend(words)
        if statement[-1] == ";":
            if len(statement) < 4 or statement[0] != "-" or statement[3] not in ("+", ";"):
                stop(f"line {number}: unparsed component: {' '.join(statement)[:120]}")
            masters[statement[1].replace("\\", "")] = statement[2]
            statement = []
        continue

    if net is None:
        if words[0] != "-" or len(words) < 2:
            stop(f"line {number}: unparsed net line: {line.strip()[:120]}")
        net = words[1].replace("\\", "")
        words = words[2:]
        in_wiring = False
    elif in_wiring and words[0] not in ("+", "NEW", ";"):
        stop(f"line {number}: unparsed net line: {line.strip()[:120]}")
    index = 0
    while index < len(words) and not in_wiring:
        if words[index] == "(":
            if index + 3 >= len(words) or words[index + 3] != ")":
                stop(f"line {number}: unparsed connection: {line.strip()[:120]}")
            instance, pin = words[index + 1].replace("\\", ""), words[index + 2]
            if instance != "PIN":
                net_of[(instance, pin)] = net
            members_of[net].append((instance, pin))
            index += 4
        elif words[index] in ("+", ";"):
            in_wiring = True
        else:
            stop(f"line {number}: unparsed connection: {line.strip()[:120]}")
    if words and words[-1] == ";":
        net = None

if section is not None:
    stop(f"{arguments.layout} ends inside its {section} section")
if sections != {"COMPONENTS", "NETS"}:
    stop(f"{arguments.layout} lacks a {' or '.join(sorted({'COMPONENTS', 'NETS'} - sections))} section")

# ------------------------------------------------------------------------------
# Usage
# ------------------------------------------------------------------------------

spares = {name: SPARE.fullmatch(name) for name in masters if SPARE.fullmatch(name)}
if not spares:
    stop(f"{arguments.layout} holds no spare cell")
missing = sorted({masters[name] for name in spares} - set(inputs) - set(outputs))
if missing:
    stop(f"no pin directions for {', '.join(missing)}")

cells, used_cells = Counter(), Counter()
used = {}
for name, found in sorted(spares.items()):
    group, role = found.groups()
    master = masters[name]
    cells[role] += 1
    reasons = []
    for pin in sorted(inputs[master] - supplies[master]):
        net = net_of.get((name, pin))
        if role.startswith("dff") and pin == "CLK":
            continue
        if net is None or not re.fullmatch(rf"{group}_tie[0-3]_low", net):
            reasons.append(f"{pin} on {net or 'no net'}")
    for pin in sorted(outputs[master] - supplies[master]):
        net = net_of.get((name, pin))
        if net is None:
            continue
        if role.startswith("tie") and net == f"{name}_low":
            outside = [instance for instance, _ in members_of[net] if not instance.startswith(group + "_")]
            if outside:
                reasons.append(f"{pin} drives {outside[0]}")
            continue
        reasons.append(f"{pin} on {net}")
    if reasons:
        used[name] = reasons
        used_cells[role] += 1

groups = {found.group(1) for found in spares.values()}
print(f"spare groups: {len(groups)}, cells {len(spares)}")
print()
print(f"{'role':<8} {'cells':>6} {'used':>6}")
for role in sorted(cells, key=lambda role: (re.sub(r"\d+$", "", role), role)):
    print(f"{role:<8} {cells[role]:>6} {used_cells[role]:>6}")
print()
for name, reasons in used.items():
    print(f"used: {name} ({', '.join(reasons)})")
flops = sum(count for role, count in cells.items() if role.startswith("dff"))
flops_used = sum(count for role, count in used_cells.items() if role.startswith("dff"))
print(f"used spare cells: {len(used)} of {len(spares)}")
print(f"spare flip-flops used: {flops_used} of {flops}")
