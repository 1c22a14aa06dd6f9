#!/usr/bin/env python3
# ==============================================================================
# ir_voltage_synthetic.py : synthetic rail voltage reports for a netlist
# ==============================================================================
#
# ir_voltage_synthetic.py NETLIST.v OUTDIR [--hot-mv 20]
#
# Writes VDD.voltage.csv and VSS.voltage.csv with a pin row for every cell
# and a few segment rows, every pin 3 mV from its rail. With --hot-mv, the
# first clock gate in the netlist sits that far below VDD instead.

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from netlist import read_netlist  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("outdir")
parser.add_argument("--hot-mv", type=float, default=None)
arguments = parser.parse_args()

netlist = read_netlist(arguments.netlist)
hot = None
if arguments.hot_mv is not None:
    hot = sorted(name for name, cell in netlist.cells.items() if cell.master.startswith("sg13g2_slgcp"))[0]
    print(f"hot instance: {hot}")

os.makedirs(arguments.outdir, exist_ok=True)
for rail, level in (("VDD", 1.2), ("VSS", 0.0)):
    with open(os.path.join(arguments.outdir, f"{rail}.voltage.csv"), "w") as report:
        report.write("Instance name,Terminal name,Layer,X location,Y location,Voltage\n")
        report.write(f",,TopMetal2,100.0,5.0,{level:.6f}\n")
        report.write(f",,Metal1,200.0,40.0,{level + (-0.003 if rail == 'VDD' else 0.003):.6f}\n")
        for index, name in enumerate(sorted(netlist.cells)):
            voltage = level - 0.003 if rail == "VDD" else level + 0.003
            if rail == "VDD" and name == hot:
                voltage = level - arguments.hot_mv / 1e3
            report.write(f"{name},{rail},Metal1,{index % 2000:.2f},{index // 2000:.2f},{voltage:.6f}\n")
