#!/usr/bin/env python3
# ==============================================================================
# eqcheck_verdict.py : pass only a full eqcheck proof
# ==============================================================================

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("status", type=int)
parser.add_argument("name")
parser.add_argument("--paired", action="store_true")
args = parser.parse_args()

failures = []
try:
    report = json.load(open(args.report))
except (OSError, ValueError) as error:
    report = None
    failures.append(f"no report: {error}")

# Verdict and exit status
if report is not None:
    if args.status != 0 or report.get("exit_code") != 0:
        failures.append(f"eqcheck exit {args.status}, report exit {report.get('exit_code')}")
    if report.get("verdict") != "EQUIVALENT" or report.get("end") != "pass":
        failures.append(f"verdict {report.get('verdict')}, end {report.get('end')}: {report.get('why')}")
    for reason in report.get("reasons", []):
        failures.append(f"{reason.get('code')}: {reason.get('detail')}")

    comparison = report.get("comparison", {})
    for difference in comparison.get("differences", []):
        failures.append(f"differs at {difference.get('golden')}")
    if comparison.get("differences_found", 0) > len(comparison.get("differences", [])):
        failures.append(f"{comparison['differences_found']} differences in all")
    points = comparison.get("compare_points_compared", 0)
    if points == 0 or points != comparison.get("compare_points_comparable"):
        failures.append(f"{points} of {comparison.get('compare_points_comparable')} compare points compared")

    # Every point decided, none skipped or one-sided
    for design in report.get("designs", []):
        role, counts = design.get("role"), design.get("compare_points", {})
        for key in ("one_sided", "agreed_open", "open", "broken", "cell_mismatch"):
            if counts.get(key, 0):
                failures.append(f"{role}: {counts[key]} compare points {key.replace('_', ' ')}")
        for key, count in counts.get("skipped", {}).items():
            if count:
                failures.append(f"{role}: {count} compare points skipped ({key.replace('_', ' ')})")
        if design.get("free_variables", {}).get("one_sided", 0):
            failures.append(f"{role}: {design['free_variables']['one_sided']} inputs or registers on one side only")

    # Register by register, no input held
    registers = report.get("registers", {})
    if args.paired:
        if report.get("mode", {}).get("strictness") != "strict":
            failures.append(f"mode {report.get('mode', {}).get('strictness')}, not strict")
        if not registers.get("paired") and not failures:
            failures.append("no register paired")
        if any(registers.get("unpaired", [])) or registers.get("clones", 0):
            failures.append(f"registers unpaired {registers['unpaired']}, clones {registers.get('clones')}")
        held = [assumption for assumption in report.get("assumes", []) if "held at constants" in assumption]
        if held:
            failures.append(f"assumes {'; '.join(held)}")

for failure in failures:
    print(f"FAIL: {failure}")
if failures:
    print(f"{args.name}: FAIL")
    sys.exit(1)

print(f"claim: {report['claim']}")
counted = report.get("counted", {})
paired = f", {registers['paired']:,} registers paired" if args.paired else ""
print(f"FIGURE: {points:,} compare points{paired}, {counted.get('box_pins_compared', 0):,} macro pins, "
      f"{report['resources']['wall_s']:.1f} s on {report['resources']['hardware_threads']} threads")
print(f"{args.name}: PASS")
