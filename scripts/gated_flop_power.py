# ==============================================================================
# gated_flop_power.py : power of newly gated flip-flops, before and after
# ==============================================================================

import argparse
import re
import sys

from clock_power import walk
from netlist import read_netlist
from power_by_module import read_power

FLIP_FLOP = re.compile(r"sg13g2_s?dfr")
KIND_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def flip_flops(power_path, netlist_path):
    """Each flip-flop by register name: whether a gate clocks it, and its power in W."""
    netlist = read_netlist(netlist_path)
    power = {row[0]: row[5] for row in read_power(power_path)}
    tree = walk(netlist, "core_clk")
    registers = {}
    for name, cell in netlist.cells.items():
        if not FLIP_FLOP.match(cell.master):
            continue
        driver = netlist.drivers.get(cell.pins.get("CLK"), (None,))[0]
        if driver not in tree:
            continue
        gated = tree[driver] or netlist.cells[driver].master.startswith("sg13g2_slgcp")
        if name not in power:
            raise SystemExit(f"FAIL: {name} is not in {power_path}")
        registers[KIND_SUFFIX.sub("", name)] = (gated, power[name])
    if not registers:
        raise SystemExit(f"FAIL: no core_clk flip-flop found in {netlist_path}")
    return registers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before_power", help="sign-off power/instances.tsv of the earlier layout")
    parser.add_argument("before_netlist", help="final netlist of the earlier layout")
    parser.add_argument("after_power", help="sign-off power/instances.tsv of the later layout")
    parser.add_argument("after_netlist", help="final netlist of the later layout")
    args = parser.parse_args()

    before = flip_flops(args.before_power, args.before_netlist)
    after = flip_flops(args.after_power, args.after_netlist)
    common = [name for name in before if name in after]
    newly = [name for name in common if not before[name][0] and after[name][0]]
    if not newly:
        raise SystemExit("FAIL: no flip-flop is gated in the later layout and free in the earlier one")

    power_before = sum(before[name][1] for name in newly)
    power_after = sum(after[name][1] for name in newly)
    print(f"core_clk flip-flops: {len(before)} before, {len(after)} after, {len(common)} matched by name")
    print(f"gated after and free before: {len(newly)}")
    print(f"their power: {power_before * 1e3:.3f} mW before, {power_after * 1e3:.3f} mW after")
    print(f"a flip-flop: {power_before / len(newly) * 1e6:.3f} uW before, {power_after / len(newly) * 1e6:.3f} uW after")
    return 0


if __name__ == "__main__":
    sys.exit(main())
