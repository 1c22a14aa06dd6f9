# ==============================================================================
# clock_power.py : clock network power, free trunk against gated branches
# ==============================================================================

import argparse
import collections
import sys

from netlist import read_netlist
from power_by_module import read_power

CLOCK_PORTS = ("core_clk", "vbus_clk")
PASS_THROUGH = ("sg13g2_buf", "sg13g2_inv", "sg13g2_slgcp")


def walk(netlist, port):
    """Each clock cell reached from the port, with whether a gate lies above it."""
    reached = {}
    frontier = collections.deque([(netlist.port_net(port), False)])
    while frontier:
        net, gated = frontier.popleft()
        for name, _ in netlist.loads.get(net, []):
            cell = netlist.cells[name]
            if not cell.master.startswith(PASS_THROUGH) or name in reached:
                continue
            reached[name] = gated
            below = gated or cell.master.startswith("sg13g2_slgcp")
            for pin, out in cell.pins.items():
                if pin in ("X", "Y", "GCLK"):
                    frontier.append((out, below))
    return reached


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="sign-off power/instances.tsv")
    parser.add_argument("--netlist", required=True, help="final netlist")
    args = parser.parse_args()

    netlist = read_netlist(args.netlist)
    power = {row[0]: row for row in read_power(args.power)}

    print(f"{'Clock':10} {'Part':24} {'Cells':>7} {'Internal mW':>12} {'Switching mW':>13} {'Total mW':>9}")
    for port in CLOCK_PORTS:
        groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for name, gated in walk(netlist, port).items():
            if name not in power:
                raise SystemExit(f"FAIL: {name} is not in {args.power}")
            master = netlist.cells[name].master
            if master.startswith("sg13g2_slgcp"):
                part = "gates below gates" if gated else "gates"
            else:
                part = "buffers below gates" if gated else "buffers of the free trunk"
            groups[part][0] += 1
            groups[part][1] += power[name][2] * 1e3
            groups[part][2] += power[name][3] * 1e3
        if not groups:
            raise SystemExit(f"FAIL: no clock cell found below {port}")
        for part in ("buffers of the free trunk", "gates", "gates below gates", "buffers below gates"):
            if part in groups:
                cells, internal, switching = groups[part]
                print(f"{port:10} {part:24} {cells:7d} {internal:12.3f} {switching:13.3f} {internal + switching:9.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
