#!/usr/bin/env python3
# ==============================================================================
# boundary_model.py : boundary model slacks against the flat block
# ==============================================================================
#
# boundary_model.py FOLDER CORNER...
#
# FOLDER holds flat_CORNER.txt and model_CORNER.txt from boundary_model.tcl:
# one line a port with its direction and its worst setup and hold slack (ns).
# Every port's slack through the model must lie within BOUND of the flat one.

import re
import sys

# The model's tables are indexed by clock and data slew and by load, and a
# port's slew and its 10 fF load fall between their points, so interpolation
# leaves a few picoseconds (7.6 ps at most, on bist_start, on the layout of
# commit 69b2dad). The bound is a little under three times that floor, and
# 0.25% of the core clock's period.
BOUND = 0.020

GROUPS = [
    ("ts_", "input", re.compile(r"ts_(data|valid|start|error)\[")),
    ("axi_ in", "input", re.compile(r"axi_")),
    ("axi_ out", "output", re.compile(r"axi_")),
    ("vbus_in", "input", re.compile(r"vbus_in\[")),
    ("vbus_out", "output", re.compile(r"vbus_out\[")),
    ("bist_ in", "input", re.compile(r"bist_")),
    ("bist_ out", "output", re.compile(r"bist_")),
    ("scan_ in", "input", re.compile(r"scan_in\[")),
    ("scan_ out", "output", re.compile(r"scan_out\[")),
]

# Not compared, with the reason
LEFT_OUT = {
    "core_rst_n": "reset, bounded by set_max_delay -ignore_clock_latency",
    "axi_rst_n": "reset, bounded by set_max_delay -ignore_clock_latency",
    "vbus_rst_n": "reset, bounded by set_max_delay -ignore_clock_latency",
    "scan_en": "held at 0 by case analysis",
    "test_mode": "held at 0 by case analysis",
}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def stop(message):
    print(f"FAIL: {message}")
    print("boundary_model: FAIL")
    sys.exit(1)


def slack(text):
    return None if text == "INF" else float(text)


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    table = {}
    for number, line in enumerate(lines, start=1):
        words = line.split()
        if len(words) != 4 or words[1] not in ("input", "output") \
                or not all(re.fullmatch(r"-?[0-9.]+(e-?\d+)?|INF", word) for word in words[2:]):
            stop(f"{path}:{number}: unparsed line '{line}'")
        table[words[0]] = (words[1], slack(words[2]), slack(words[3]))
    if not table:
        stop(f"{path}: no ports")
    return table


def group_of(port, direction):
    for name, side, pattern in GROUPS:
        if side == direction and pattern.match(port):
            return name
    return None


folder, corners = sys.argv[1], sys.argv[2:]
if not corners:
    stop("no corner given")

print(f"bound: {BOUND * 1000:.0f} ps between the model's and the flat slack of every port")
print(f"{'group':10} {'corner':16} {'check':5} {'ports':>5} {'flat ns':>8} {'model ns':>8} "
      f"{'diff ps':>8} {'largest port diff':>24}")
for corner in corners:
    flat = read_table(f"{folder}/flat_{corner}.txt")
    model = read_table(f"{folder}/model_{corner}.txt")
    if set(flat) != set(model):
        stop(f"{corner}: the model's ports {sorted(set(model) ^ set(flat))[:5]} differ from the block's")

    compared = {}
    for port, (direction, setup, hold) in sorted(flat.items()):
        if port in LEFT_OUT:
            continue
        group = group_of(port, direction)
        if group is None:
            fail(f"{corner}: port {port} ({direction}) belongs to no group")
            continue
        if model[port][0] != direction:
            fail(f"{corner}: port {port} is {model[port][0]} in the model, {direction} in the block")
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            compared.setdefault((group, check), []).append((port, flat[port][index], model[port][index]))

    for name, _, _ in GROUPS:
        for check in ("setup", "hold"):
            rows = compared.get((name, check), [])
            timed = [(port, mine, theirs) for port, mine, theirs in rows if mine is not None or theirs is not None]
            for port, mine, theirs in timed:
                if mine is None or theirs is None:
                    fail(f"{corner} {check} {port}: timed only in the {'model' if mine is None else 'block'}")
                elif abs(theirs - mine) > BOUND:
                    fail(f"{corner} {check} {port}: model {theirs:.3f} ns against flat {mine:.3f} ns, "
                         f"{(theirs - mine) * 1000:+.1f} ps")
            both = [(port, mine, theirs) for port, mine, theirs in timed if mine is not None and theirs is not None]
            if not both:
                print(f"{name:10} {corner:16} {check:5} {0:5d} {'untimed':>8} {'untimed':>8}")
                continue
            worst_flat = min(mine for _, mine, _ in both)
            worst_model = min(theirs for _, _, theirs in both)
            port, mine, theirs = max(both, key=lambda row: abs(row[2] - row[1]))
            print(f"{name:10} {corner:16} {check:5} {len(both):5d} {worst_flat:8.3f} {worst_model:8.3f} "
                  f"{(worst_model - worst_flat) * 1000:+8.1f} {(theirs - mine) * 1000:+7.1f} {port:>16}")

for port, reason in LEFT_OUT.items():
    print(f"note: {port} not compared ({reason})")
print(f"boundary_model: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
