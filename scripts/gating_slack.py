#!/usr/bin/env python3
# ==============================================================================
# gating_slack.py : worst clock gating check slack of a sign-off run
# ==============================================================================
#
# gating_slack.py SIGNOFF_OUT [--mode func]
#
# The sign-off timing tables (timing/MODE/CORNER/sta.tsv) hold one slack line
# per endpoint. The clock gating checks are those that end at a clock gate's
# enable (GATE pin of u_cell inside a clock_gate wrapper).

import argparse
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("signoff_out")
parser.add_argument("--mode", default="func")
arguments = parser.parse_args()

timing = pathlib.Path(arguments.signoff_out) / "timing" / arguments.mode
tables = sorted(timing.glob("*/sta.tsv"))
if not tables:
    print(f"FAIL: no timing table under {timing}")
    print("gating_slack: FAIL")
    sys.exit(1)

failures = 0
for table in tables:
    corner = table.parent.name
    worst = {}
    gates = {"max": 0, "min": 0}
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            print(f"FAIL: {table}:{number}: unparsed slack line")
            failures += 1
            continue
        _, kind, check, _, slack, endpoint, startpoint = fields
        if not endpoint.endswith(".u_cell/GATE"):
            continue
        gates[kind] += 1
        if kind not in worst or float(slack) < worst[kind][0]:
            worst[kind] = (float(slack), check, endpoint, startpoint)
    for kind, label in (("max", "setup"), ("min", "hold")):
        if kind not in worst:
            print(f"FAIL: {corner}: no clock gating {label} check in {table}")
            failures += 1
            continue
        slack, check, endpoint, startpoint = worst[kind]
        print(f"{arguments.mode:<10} {corner:<16} {label:<5} {gates[kind]:4d} gates  worst {slack:+.3f} ns  "
              f"{endpoint.removesuffix('/GATE')} from {startpoint}")
        if slack < 0:
            failures += 1

if failures:
    print(f"gating_slack: FAIL, {failures} problems")
    sys.exit(1)
print("gating_slack: PASS")
