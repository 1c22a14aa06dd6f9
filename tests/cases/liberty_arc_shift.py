#!/usr/bin/env python3
# ==============================================================================
# liberty_arc_shift.py : timing model with one arc made slower
# ==============================================================================
#
# liberty_arc_shift.py MODEL.lib BAD.lib --pin NAME --timing-type TYPE --add NS
#
# Writes a copy of a boundary timing model in which every value of the one
# timing group of TYPE under pin NAME is larger by NS. The boundary model
# check must reject the copy for that pin and check alone.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--pin", required=True)
parser.add_argument("--timing-type", required=True)
parser.add_argument("--add", type=float, required=True)
arguments = parser.parse_args()

text = open(arguments.source).read()


def closing_brace(text, opening):
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    sys.exit(f"liberty_arc_shift.py: unbalanced braces after offset {opening}")


pin = re.search(r'\bpin\("' + re.escape(arguments.pin) + r'"\)\s*\{', text)
if not pin:
    sys.exit(f"liberty_arc_shift.py: pin {arguments.pin} not found")
pin_end = closing_brace(text, pin.end() - 1)

groups = []
for timing in re.finditer(r"\btiming\(\)\s*\{", text[pin.end():pin_end]):
    start = pin.end() + timing.end() - 1
    end = closing_brace(text, start)
    if re.search(r"timing_type\s*:\s*" + re.escape(arguments.timing_type) + r"\s*;", text[start:end]):
        groups.append((start, end))
if len(groups) != 1:
    sys.exit(f"liberty_arc_shift.py: {len(groups)} {arguments.timing_type} groups under pin {arguments.pin}, not 1")


def shift(values):
    return re.sub(r"-?\d+(\.\d+)?([eE]-?\d+)?",
                  lambda number: f"{float(number.group(0)) + arguments.add:.5f}", values.group(0))


start, end = groups[0]
group, count = re.subn(r'values\(.*?\);', shift, text[start:end], flags=re.S)
if count == 0:
    sys.exit(f"liberty_arc_shift.py: no values in the {arguments.timing_type} group of {arguments.pin}")
open(arguments.target, "w").write(text[:start] + group + text[end:])
print(f"{arguments.pin} {arguments.timing_type}: {count} tables, every value {arguments.add:+g} ns")
