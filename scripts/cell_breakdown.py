# ==============================================================================
# cell_breakdown.py : cells added by the layout, by kind
# ==============================================================================

import argparse
import collections
import math
import re
import sys

from netlist import read_netlist

FANOUT_LIMIT = 8
BUFFER_MASTERS = re.compile(r"sg13g2_(buf|inv|dlygate)\w*")

# Instance names that the layout steps give their cells
KINDS = [
    ("input",         "port buffers"),
    ("output",        "port buffers"),
    ("scan_",         "test-port buffers"),
    ("test_mode",     "test-port buffers"),
    ("core_clock_root", "clock tree"),
    ("clkbuf",        "clock tree"),
    ("clkload",       "clock tree"),
    ("hold",          "hold buffers"),
    ("macro_antenna", "antenna diodes"),
    ("ANTENNA",       "antenna diodes"),
    ("fanout",        "repair: fanout"),
    ("load_slew",     "repair: slew and load"),
    ("max_cap",       "repair: slew and load"),
    ("max_length",    "repair: slew and load"),
    ("rebuffer",      "repair: placement buffering"),
    ("remap",         "repair: timing"),
    ("split",         "repair: timing"),
    ("sizeup",        "repair: timing"),
    ("clone",         "repair: timing"),
    ("FILLER",        "fill"),
]


def kind_of(name, master):
    if master.startswith("RM_IHPSG13"):
        return "macros"
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie cells"
    for prefix, kind in KINDS:
        if name.startswith(prefix):
            return kind
    return "synthesized"


def read_components(path):
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        where = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        places[name.replace("\\", "")] = (master, (int(where.group(1)), int(where.group(2))) if where else None)
    return places


def repair_trees(netlist, kinds):
    """Groups the added repair buffers by the net of their original driver."""
    repair = {name for name, kind in kinds.items()
              if kind.startswith("repair") and BUFFER_MASTERS.fullmatch(netlist.cells[name].master)}
    trees = collections.defaultdict(lambda: {"buffers": 0, "sinks": 0})
    for name in repair:
        cell = netlist.cells[name]
        net = cell.pins.get("A")
        if net is None:
            continue
        root = net
        seen = set()
        while True:
            driver = netlist.drivers.get(root)
            if driver is None or driver[0] not in repair or driver[0] in seen:
                break
            seen.add(driver[0])
            root = netlist.cells[driver[0]].pins["A"]
        trees[root]["buffers"] += 1
    for root in trees:
        stack = [root]
        while stack:
            net = stack.pop()
            for load, pin in netlist.loads.get(net, []):
                if load in repair:
                    out = [n for p, n in netlist.cells[load].pins.items() if p in ("X", "Y")]
                    stack.extend(out)
                else:
                    trees[root]["sinks"] += 1
            trees[root]["sinks"] += len(netlist.output_ports.get(net, []))
    return trees


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final netlist")
    args = parser.parse_args()

    synth = read_netlist(args.synth)
    places = read_components(args.layout)
    netlist = read_netlist(args.netlist)
    missing = [name for name in netlist.cells if name not in places]
    if missing:
        sys.exit(f"FAIL: {len(missing)} netlist cells not in the DEF, first {missing[0]}")

    kinds = {name: kind_of(name, master) for name, (master, _) in places.items()}
    count = collections.Counter(kinds.values())
    synthesized = sum(1 for cell in synth.cells.values() if not cell.master.startswith("RM_IHPSG13"))
    print(f"synthesized cells        {synthesized:7d}")
    print(f"  kept in the layout     {count['synthesized']:7d}")
    print(f"  taken out              {synthesized - count['synthesized']:7d}"
          "  (synthesis buffers removed, gates merged or renamed by repair)")
    print()
    for kind in sorted(count, key=lambda k: -count[k]):
        if kind in ("synthesized", "fill", "macros"):
            continue
        print(f"{kind:28s} {count[kind]:7d}")
    placed = sum(n for k, n in count.items() if k not in ("fill", "macros"))
    print(f"{'placed (no fill, no macros)':28s} {placed:7d}")
    print(f"{'macros':28s} {count['macros']:7d}")
    print(f"{'fill':28s} {count['fill']:7d}")
    print()

    # Buffers below each driver: the fanout limit alone needs ceil((n - 8) / 7)
    # buffers for n sinks; the rest buffer long wires or timing paths.
    trees = repair_trees(netlist, kinds)
    floor = 0
    by_size = collections.Counter()
    for tree in trees.values():
        need = max(0, math.ceil((tree["sinks"] - FANOUT_LIMIT) / (FANOUT_LIMIT - 1)))
        floor += need
        if tree["sinks"] > FANOUT_LIMIT:
            by_size["over fanout limit"] += tree["buffers"]
        else:
            by_size["within fanout limit"] += tree["buffers"]
    buffers = sum(tree["buffers"] for tree in trees.values())
    print(f"repair buffers           {buffers:7d} below {len(trees)} drivers")
    print(f"  on nets over the fanout limit   {by_size['over fanout limit']:7d}"
          f"  (the limit alone needs {floor})")
    print(f"  on nets within the fanout limit {by_size['within fanout limit']:7d}")


if __name__ == "__main__":
    main()
