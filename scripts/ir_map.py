#!/usr/bin/env python3
# ==============================================================================
# ir_map.py : map and worst instances of the static IR drop
# ==============================================================================
#
# ir_map.py IR_DIR OUT.ppm [--supply 1.2] [--scale 1.25] [--bin 20] [--worst 10]
#
# Reads the sign-off voltage reports of both rails (IR_DIR/VDD.voltage.csv,
# IR_DIR/VSS.voltage.csv). Each pixel of the picture is a square of the die,
# coloured by the worst drop of either rail at an instance pin in it, from
# blue (no drop) to red (the largest drop in the die). A static solve is
# linear in the load currents, so the figures at a scaled power are the
# drops times that scale.

import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("ir_dir")
parser.add_argument("picture")
parser.add_argument("--supply", type=float, default=1.2)
parser.add_argument("--scale", type=float, default=1.25)
parser.add_argument("--bin", type=float, default=20.0)
parser.add_argument("--worst", type=int, default=10)
arguments = parser.parse_args()


def stop(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_rail(name):
    path = f"{arguments.ir_dir}/{name}.voltage.csv"
    try:
        handle = open(path, newline="")
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    rows = csv.reader(handle)
    header = [column.strip().lower() for column in next(rows, [])]
    wanted = ["instance", "x location", "y location", "voltage"]
    if any(column not in header for column in wanted):
        stop(f"{path}: header {header} lacks one of {wanted}")
    index = [header.index(column) for column in wanted]
    pins = []
    for number, row in enumerate(rows, start=2):
        if not row:
            continue
        if len(row) != len(header):
            stop(f"{path}:{number}: {len(row)} fields where the header has {len(header)}")
        instance, x, y, volts = (row[i] for i in index)
        drop = arguments.supply - float(volts) if name == "VDD" else float(volts)
        pins.append((instance.replace("\\", ""), float(x), float(y), drop))
    if not pins:
        stop(f"{path}: no pins")
    return pins


rails = {name: read_rail(name) for name in ("VDD", "VSS")}

# ------------------------------------------------------------------------------
# Figures per rail
# ------------------------------------------------------------------------------

for name, pins in rails.items():
    worst = max(pins, key=lambda pin: pin[3])
    percent = 100.0 * worst[3] / arguments.supply
    print(f"{name}: worst drop {1000 * worst[3]:.2f} mV ({percent:.3f}%) at {worst[0]} "
          f"({worst[1]:.1f}, {worst[2]:.1f}); at {arguments.scale:g} times the power "
          f"{1000 * arguments.scale * worst[3]:.2f} mV ({arguments.scale * percent:.3f}%)")

print()
print(f"worst {arguments.worst} cells, drop of both rails added (mV):")
total = {}
for name, pins in rails.items():
    for instance, x, y, drop in pins:
        if instance.startswith("FILLER"):
            continue
        entry = total.setdefault(instance, [x, y, 0.0, 0.0])
        entry[2 if name == "VDD" else 3] = max(entry[2 if name == "VDD" else 3], drop)
ranked = sorted(total.items(), key=lambda item: -(item[1][2] + item[1][3]))
for instance, (x, y, vdd, vss) in ranked[:arguments.worst]:
    print(f"  {instance:50s} ({x:7.1f}, {y:7.1f})  VDD {1000 * vdd:6.2f}  VSS {1000 * vss:6.2f}")

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

points = [pin for pins in rails.values() for pin in pins]
width = int(max(pin[1] for pin in points) / arguments.bin) + 1
height = int(max(pin[2] for pin in points) / arguments.bin) + 1
grid = [[None] * width for _ in range(height)]
for _, x, y, drop in points:
    column, row = int(x / arguments.bin), int(y / arguments.bin)
    if grid[row][column] is None or drop > grid[row][column]:
        grid[row][column] = drop
largest = max(pin[3] for pin in points)


def colour(drop):
    if drop is None:
        return (255, 255, 255)
    share = drop / largest if largest > 0 else 0.0
    return (int(255 * share), int(255 * (1.0 - abs(2.0 * share - 1.0))), int(255 * (1.0 - share)))


with open(arguments.picture, "wb") as handle:
    handle.write(f"P6 {width} {height} 255\n".encode())
    for row in reversed(grid):
        handle.write(bytes(value for cell in row for value in colour(cell)))
print()
print(f"picture: {width} x {height} squares of {arguments.bin:g} um, red = {1000 * largest:.2f} mV")
