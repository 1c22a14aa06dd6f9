#!/usr/bin/env python3
# ==============================================================================
# ir_clock.py : static IR drop at the clock-tree cells
# ==============================================================================
#
# ir_clock.py NETLIST.v VDD.voltage.csv VSS.voltage.csv [--supply 1.2] [--limit 1.2]
#
# The clock-tree cells are the buffers, inverters and clock gates reached from
# the clock ports. Each one's supply pin voltage is looked up in the sign-off
# voltage report of its rail; the limit is in percent of the supply.

import argparse
import csv
import re
import sys

from netlist import read_netlist

TREE = re.compile(r"^sg13g2_(buf_\d+|inv_\d+|dlygate\w+|slgcp_\d+|lgcp_\d+)$")
OUTPUT = {"X": "X", "Y": "Y", "GCLK": "GCLK"}

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("vdd_csv")
parser.add_argument("vss_csv")
parser.add_argument("--clocks", default="core_clk,vbus_clk")
parser.add_argument("--supply", type=float, default=1.2)
parser.add_argument("--limit", type=float, default=1.2)
arguments = parser.parse_args()


def stop(message):
    print(f"FAIL: {message}")
    print("ir_clock: FAIL")
    sys.exit(1)


# Clock-tree cells from the clock ports down to the sinks
netlist = read_netlist(arguments.netlist)
tree = set()
for clock in arguments.clocks.split(","):
    pending = [netlist.port_net(clock)]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            if TREE.match(cell.master) and pin in ("A", "CLK"):
                tree.add(instance)
                for output in OUTPUT:
                    if output in cell.pins:
                        pending.append(cell.pins[output])
if not tree:
    stop("no clock-tree cell found behind the clock ports")
print(f"clock-tree cells: {len(tree)}")


# Worst pin voltage of each instance in one rail's report
def read_voltages(path):
    try:
        handle = open(path, newline="")
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    rows = csv.reader(handle)
    header = [column.strip().lower() for column in next(rows, [])]
    instance_column = next((i for i, name in enumerate(header) if "instance" in name), None)
    voltage_column = next((i for i, name in enumerate(header) if "voltage" in name), None)
    if instance_column is None or voltage_column is None:
        stop(f"{path}: no instance and voltage columns in the header {header}")
    voltages = {}
    for number, row in enumerate(rows, start=2):
        if not row or not "".join(row).strip():
            continue
        if len(row) != len(header):
            stop(f"{path}:{number}: {len(row)} fields where the header has {len(header)}")
        # the report escapes brackets in instance names as the DEF does
        instance = row[instance_column].strip().replace("\\", "")
        try:
            voltage = float(row[voltage_column])
        except ValueError:
            stop(f"{path}:{number}: unparsed voltage '{row[voltage_column]}'")
        if instance:
            voltages.setdefault(instance, []).append(voltage)
    if not voltages:
        stop(f"{path}: no instance pin in the report")
    return voltages


limit_mv = arguments.supply * arguments.limit * 10
failures = 0
for rail, path, drop_of in (("VDD", arguments.vdd_csv, lambda v: arguments.supply - v),
                            ("VSS", arguments.vss_csv, lambda v: v)):
    voltages = read_voltages(path)
    missing = sorted(instance for instance in tree if instance not in voltages)
    if missing:
        print(f"FAIL: {rail}: {len(missing)} clock-tree cells have no pin in {path}, e.g. {missing[0]}")
        failures += 1
        continue
    worst_drop, worst = max((max(drop_of(v) for v in voltages[instance]), instance) for instance in tree)
    worst_mv = worst_drop * 1e3
    percent = 100 * worst_drop / arguments.supply
    print(f"FIGURE ir_clock_{rail.lower()}_mv={worst_mv:.2f} ir_clock_{rail.lower()}_pct={percent:.3f} at {worst}")
    if worst_mv > limit_mv:
        print(f"FAIL: {rail}: {worst_mv:.2f} mV at {worst}, over {limit_mv:.1f} mV")
        failures += 1

if failures:
    print(f"ir_clock: FAIL, {failures} rails")
    sys.exit(1)
print(f"ir_clock: PASS, every clock-tree cell within {arguments.limit}% ({limit_mv:.1f} mV) on both rails")
