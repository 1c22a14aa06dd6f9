#!/usr/bin/env python3
# ==============================================================================
# timing_excerpt.py : worst path of each clock, mode, corner and check
# ==============================================================================
#
# Reads the setup and hold reports that the sign-off command writes for each
# mode and corner (TIMING/MODE/CORNER/setup.rpt and hold.rpt) and prints, for
# each path group, the worst slack with its start and end points, as a
# reStructuredText table. A report without a slack line, or a folder without
# reports, is an error.
#
#   python3 scripts/timing_excerpt.py build/signoff/tsd/timing > FILE

import pathlib
import re
import sys

CHECKS = ("setup", "hold")


def worst_paths(report):
    """Worst slack of each path group in one report, as {group: (slack, start, end)}."""
    worst = {}
    start = end = group = None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            start = line.split()[1]
        elif line.startswith("Endpoint:"):
            end = line.split()[1]
        elif line.startswith("Path Group:"):
            group = line.split(":", 1)[1].strip()
        else:
            match = re.match(r"\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                if None in (start, end, group):
                    raise SystemExit(f"{report}: a slack line without its path header")
                slack = float(match.group(1))
                if group not in worst or slack < worst[group][0]:
                    worst[group] = (slack, start, end)
                start = end = group = None
    if not worst:
        raise SystemExit(f"{report}: no slack line")
    return worst


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: timing_excerpt.py TIMING_FOLDER")
    root = pathlib.Path(sys.argv[1])
    rows = []
    for mode in sorted(path for path in root.iterdir() if path.is_dir()):
        for corner in sorted(path for path in mode.iterdir() if path.is_dir()):
            for check in CHECKS:
                report = corner / f"{check}.rpt"
                if not report.is_file():
                    raise SystemExit(f"{report}: missing")
                for group, (slack, start, end) in sorted(worst_paths(report).items()):
                    rows.append((mode.name, corner.name, check, group, f"{slack:+.3f}", start, end))
    if not rows:
        raise SystemExit(f"{root}: no mode folders")

    header = ("Mode", "Corner", "Check", "Group", "Slack", "Startpoint", "Endpoint")
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
