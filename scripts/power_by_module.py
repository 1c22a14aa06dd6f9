# ==============================================================================
# power_by_module.py : sign-off power by unit and cell kind
# ==============================================================================

import argparse
import collections
import csv
import json
import re
import sys

from netlist import read_netlist

# Cells that the layout adds at the top, by instance name
LAYOUT_ROWS = [
    (r"core_clock_root|clkbuf_|clkload",            "clock tree"),
    (r"hold\d",                                      "hold buffers"),
    (r"rebuffer|fanout|load_slew|max_cap|max_length", "repair buffers"),
    (r"remap|split|sizeup|clone",                    "repair: timing"),
    (r"input\d|output\d|scan_in_\d+_port|scan_out_\d+_port|test_mode", "port buffers"),
    (r"ANTENNA|macro_antenna",                       "antenna diodes"),
    (r"FILLER|TAP|PHY_",                             "fill and taps"),
]
SYNTHESIZED = re.compile(r"_\d+_$")
SRAM_WRAPPER = re.compile(r"u_(ipb|ctx|axb|sec|hash|flt)\d+$")
UNMATCHED = "unmatched"
PHYSICAL_ONLY = re.compile(r"FILLER|TAP|PHY_|ANTENNA|macro_antenna")


def kind_of(master):
    if master.startswith("RM_IHPSG13"):
        return "macros"
    if re.match(r"sg13g2_s?dfr", master):
        return "flip-flops"
    if master.startswith("sg13g2_slgcp"):
        return "clock gates"
    if re.match(r"sg13g2_(buf|inv|dlygate)", master):
        return "buffers"
    return "combinational"


def unit_of_name(name):
    if "." in name:
        unit = name.split(".")[0]
        return "SRAM macros and wrappers" if SRAM_WRAPPER.match(unit) else unit
    return None


def read_power(path):
    rows = []
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        required = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not required <= set(reader.fieldnames or []):
            raise SystemExit(f"FAIL: {path} lacks columns {sorted(required - set(reader.fieldnames or []))}")
        for row in reader:
            rows.append((row["instance"], row["cell"], float(row["internal_w"]), float(row["switching_w"]),
                         float(row["leakage_w"]), float(row["total_w"])))
    return rows


def attribute_by_fanout(netlist, units):
    """Unit of a flattened cell: that of the nearest named cell in its fan-out, through layout buffers."""
    named, passed = set(units), {}
    frontier = collections.deque(name for name in units)
    while frontier:
        name = frontier.popleft()
        cell = netlist.cells[name]
        label = units[name] if name in units else passed[name]
        for pin, net in cell.pins.items():
            if pin in ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"):
                continue
            driver = netlist.drivers.get(net)
            if not driver:
                continue
            source = driver[0]
            if source in units or source in named or source in passed:
                continue
            if SYNTHESIZED.search(source):
                units[source] = label
            else:
                passed[source] = label
            frontier.append(source)
    return units


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by unit and cell kind")
    parser.add_argument("instances")
    parser.add_argument("netlist")
    parser.add_argument("--json")
    arguments = parser.parse_args()

    rows = read_power(arguments.instances)
    netlist = read_netlist(arguments.netlist)
    named = {name: unit_of_name(name) for name in netlist.cells
             if unit_of_name(name) and not any(re.match(pattern, name) for pattern, _ in LAYOUT_ROWS)}
    units = attribute_by_fanout(netlist, dict(named))

    table = collections.defaultdict(lambda: collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0]))
    by_rule = collections.Counter()
    missing, physical = 0, 0
    for instance, master, internal, switching, leakage, total in rows:
        if instance not in netlist.cells:
            physical += bool(PHYSICAL_ONLY.match(instance))
            missing += not PHYSICAL_ONLY.match(instance)
        kind = kind_of(master)
        layout_row = next((row for pattern, row in LAYOUT_ROWS if re.match(pattern, instance)), None)
        if master in ("sg13g2_tiehi", "sg13g2_tielo"):
            unit, rule = "top: tie cells", "tie"
        elif layout_row:
            unit, rule = f"top: {layout_row}", "layout"
        elif instance in named:
            unit, rule = named[instance], "name"
        elif SYNTHESIZED.search(instance) and instance in units:
            unit, rule = units[instance], "fan-out"
        else:
            unit, rule = UNMATCHED, "none"
        by_rule[rule] += 1
        cell = table[unit][kind]
        for index, value in enumerate((internal, switching, leakage, total)):
            cell[index] += value
        cell[4] += 1

    grand = sum(row[5] for row in rows)
    print(f"instances {len(rows)}, fill and antenna cells not in the netlist {physical}, "
          f"other cells not in the netlist {missing}, total {grand * 1e3:.3f} mW")
    print("matched by " + ", ".join(f"{rule} {count}" for rule, count in sorted(by_rule.items())))
    kinds = ["flip-flops", "clock gates", "combinational", "buffers", "macros"]
    print(f"{'unit':<34} {'cells':>7} " + " ".join(f"{kind:>13}" for kind in kinds) + f" {'total mW':>9} {'share':>6}")
    summary = {}
    order = sorted(table, key=lambda unit: (unit == UNMATCHED, unit.startswith("top:"), -sum(v[3] for v in table[unit].values())))
    for unit in order:
        values = table[unit]
        total = sum(value[3] for value in values.values())
        cells = sum(value[4] for value in values.values())
        print(f"{unit:<34} {cells:>7} " + " ".join(f"{values[kind][3] * 1e3:>13.3f}" if kind in values else f"{'':>13}" for kind in kinds)
              + f" {total * 1e3:>9.3f} {total / grand * 100:>5.1f}%")
        summary[unit] = {kind: {"internal_mw": value[0] * 1e3, "switching_mw": value[1] * 1e3, "leakage_mw": value[2] * 1e3,
                                "total_mw": value[3] * 1e3, "cells": value[4]} for kind, value in values.items()}
    column = {kind: sum(table[unit][kind][3] for unit in table if kind in table[unit]) for kind in kinds}
    print(f"{'total':<34} {len(rows):>7} " + " ".join(f"{column[kind] * 1e3:>13.3f}" for kind in kinds) + f" {grand * 1e3:>9.3f}")
    if arguments.json:
        json.dump({"total_mw": grand * 1e3, "units": summary, "matched": dict(by_rule)}, open(arguments.json, "w"), indent=1)
    if missing:
        print(f"FAIL: {missing} instances of the power report are not in the netlist")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
