# ==============================================================================
# gating_saving.py : predicted saving of clock-gating each register bank
# ==============================================================================

import argparse
import collections
import csv
import json
import re
import sys

from netlist import read_netlist

PERIOD_NS   = 8.333
CLOCK_SLEW  = 0.0966
INPUT_SLEW  = 0.0966
OUTPUT_LOAD = 0.005
SMALLEST    = 4


# ------------------------------------------------------------------------------
# Liberty reading
# ------------------------------------------------------------------------------

def group_body(text, start):
    depth, index = 0, text.index("{", start)
    for position in range(index, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[index + 1:position]
    raise ValueError("unbalanced Liberty group")


def cell_text(liberty, name):
    match = re.search(rf'\bcell\s*\(\s*"?{name}"?\s*\)', liberty)
    if not match:
        raise SystemExit(f"FAIL: cell {name} not in the Liberty file")
    return group_body(liberty, match.start())


def pin_powers(cell, pin):
    match = re.search(rf'\bpin\s*\(\s*"?{pin}"?\s*\)', cell)
    body = group_body(cell, match.start())
    powers = []
    for power in re.finditer(r"internal_power\s*\(\s*\)", body):
        group = group_body(body, power.start())
        when = re.search(r'when\s*:\s*"([^"]*)"', group)
        related = re.search(r'related_pin\s*:\s*"([^"]*)"', group)
        tables = {}
        for kind in ("rise_power", "fall_power"):
            table = re.search(rf"{kind}\s*\([^)]*\)", group)
            if not table:
                continue
            content = group_body(group, table.start())
            indices = [[float(value) for value in index.split(",")]
                       for index in re.findall(r'index_\d\s*\(\s*"([^"]*)"', content)]
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', content.split("values")[1])]
            tables[kind] = (indices, rows)
        powers.append({"when": when.group(1) if when else "", "related": related.group(1) if related else "", "tables": tables})
    return powers


def entry(table, slew, load):
    indices, rows = table
    if not indices:
        return rows[0][0], "scalar"
    row = min(range(len(indices[0])), key=lambda index: abs(indices[0][index] - slew))
    if len(indices) == 1:
        return rows[0][row] if len(rows) == 1 else rows[row][0], f"slew {indices[0][row]}"
    column = min(range(len(indices[1])), key=lambda index: abs(indices[1][index] - load))
    return rows[row][column], f"slew {indices[0][row]}, load {indices[1][column]}"


def literals(when):
    result = {}
    for term in re.split(r"[&*]", when.replace("(", "").replace(")", "").replace(" ", "")):
        if term:
            result[term.lstrip("!")] = not term.startswith("!")
    return result


def clock_energy(cell, pin, keep, slew=CLOCK_SLEW, load=OUTPUT_LOAD):
    """Mean rise plus fall energy of a pin over the states that keep() accepts (pJ)."""
    energies, where = [], ""
    for power in pin_powers(cell, pin):
        state = literals(power["when"])
        if not keep(state):
            continue
        total = 0.0
        for kind in ("rise_power", "fall_power"):
            if kind in power["tables"]:
                value, where_now = entry(power["tables"][kind], slew, load)
                total += value
                where = where_now if where_now != "scalar" else where
        energies.append(total)
    if not energies:
        raise SystemExit(f"FAIL: no internal power of pin {pin} in the states asked for")
    return sum(energies) / len(energies), where, len(energies)


def input_energy(cell, pin, slew=INPUT_SLEW, load=OUTPUT_LOAD):
    """Internal energy of one transition at an input pin, mean of rise and fall (pJ)."""
    values, where = [], ""
    for name in re.findall(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', cell):
        for power in pin_powers(cell, name):
            if power["related"] != pin:
                continue
            for kind in ("rise_power", "fall_power"):
                if kind in power["tables"]:
                    value, where = entry(power["tables"][kind], slew, load)
                    values.append(value)
    for power in pin_powers(cell, pin):
        for kind in ("rise_power", "fall_power"):
            if kind in power["tables"]:
                values.append(entry(power["tables"][kind], slew, load)[0])
    if not values:
        raise SystemExit(f"FAIL: no internal power for input {pin}")
    return sum(values) / len(values), where


# ------------------------------------------------------------------------------
# Saving
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Predicted saving of clock-gating each register bank")
    parser.add_argument("duty")
    parser.add_argument("instances")
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("--json")
    arguments = parser.parse_args()

    data = json.load(open(arguments.duty))
    data_total = 0.0
    liberty = open(arguments.liberty).read()
    power = {}
    with open(arguments.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["total_w"]))
            data_total += float(row["total_w"]) * 1e3
    netlist = read_netlist(arguments.netlist)
    frequency = 1e9 / PERIOD_NS

    # Energies per clock cycle
    held = lambda state: state.get("SCE") is False and state.get("RESET_B", True) and state.get("D", state.get("Q")) == state.get("Q")
    flop_masters = collections.Counter(cell.master for cell in netlist.cells.values() if re.match(r"sg13g2_s?dfr", cell.master))
    print(f"clock-pin energy per cycle, rise plus fall, clock slew {CLOCK_SLEW} ns, mean over the held states with SCE low")
    flop_energy = {}
    for master, count in flop_masters.most_common():
        energy, where, states = clock_energy(cell_text(liberty, master), "CLK", held)
        flop_energy[master] = energy
        print(f"  {master:<20} {count:>6} used  {energy * 1e3:7.2f} fJ  ({where}, {states} states)")
    gate_cell = cell_text(liberty, "sg13g2_slgcp_1")
    closed, where, _ = clock_energy(gate_cell, "CLK", lambda state: True)
    arc, _, _ = clock_energy(gate_cell, "GCLK", lambda state: True)
    opened = closed + arc
    print(f"  sg13g2_slgcp_1 closed {closed * 1e3:7.2f} fJ, open {opened * 1e3:7.2f} fJ  ({where}, GCLK load {OUTPUT_LOAD} pF)")
    tree_masters = collections.Counter(cell for name, (cell, _) in power.items() if re.match(r"clkbuf_|core_clock_root", name))
    for master, count in tree_masters.most_common():
        energy, where = input_energy(cell_text(liberty, master), "A")
        print(f"  {master:<20} {count:>6} in the tree  {2 * energy * 1e3:7.2f} fJ a cycle  ({where})")
    for master in ("sg13g2_a22oi_1", "sg13g2_mux2_1"):
        pin = "A1" if master.endswith("a22oi_1") else "A0"
        energy, where = input_energy(cell_text(liberty, master), pin)
        print(f"  hold cell {master:<14} {energy * 1e3:7.2f} fJ an input transition at {pin}  ({where})")

    # Leaf share of the clock tree
    leaf_power = sum(total for name, (cell, total) in power.items() if name.startswith("clkbuf_leaf_"))
    leaf_nets = {netlist.cells[name].pins.get("X") for name in netlist.cells if name.startswith("clkbuf_leaf_")}
    sinks = sum(len(netlist.loads.get(net, [])) for net in leaf_nets)
    per_sink = leaf_power / sinks
    print(f"leaf clock buffers {len(leaf_nets)}, {leaf_power * 1e3:.3f} mW over {sinks} sinks, {per_sink * 1e6:.3f} uW a sink")

    # Hold cells measured at the window
    def hold_power(flop):
        cell = netlist.cells.get(flop)
        if not cell:
            return 0.0, 0
        total, cells, net = 0.0, 0, cell.pins.get("D")
        for _ in range(4):
            driver = netlist.drivers.get(net)
            if not driver or not re.match(r"_\d+_$", driver[0]):
                break
            name = driver[0]
            total += power.get(name, ("", 0.0))[1]
            cells += 1
            if cell.pins.get("Q") in netlist.cells[name].pins.values():
                break
            inputs = [value for pin, value in netlist.cells[name].pins.items() if pin in ("A",)]
            if not inputs:
                break
            net = inputs[0]
        return total, cells

    rows, gained = [], 0.0
    for bank in data["banks"]:
        flops = bank["flops"]
        duty = bank["duty_window"]
        clock_pins = sum(flop_energy.get(netlist.cells[name].master, 0.0) if name in netlist.cells else 0.0
                         for name in bank["members"]) * 1e-12 * frequency * 1e6
        muxes = sum(hold_power(name)[0] for name in bank["members"]) * 1e6
        gate = (opened * duty + closed * (1 - duty)) * 1e-12 * frequency * 1e6
        bank["parts_uw"] = {"clock_pins": clock_pins, "leaf_share": per_sink * 1e6 * flops, "muxes": muxes, "gate": gate}
        saving = (clock_pins + per_sink * 1e6 * flops) * (1 - duty) + muxes - gate - per_sink * 1e6
        bank["saving_uw"] = saving
        rows.append(bank)
        if flops >= SMALLEST and saving > 0:
            gained += saving
    candidates = [bank for bank in rows if bank["flops"] >= SMALLEST and bank["saving_uw"] > 0]
    print(f"banks {len(rows)}, of {SMALLEST} or more flip-flops with a gain {len(candidates)} "
          f"({sum(bank['flops'] for bank in candidates)} flip-flops)")
    parts = {key: sum(bank["parts_uw"][key] * ((1 - bank["duty_window"]) if key in ("clock_pins", "leaf_share") else 1)
                      for bank in candidates) / 1e3 for key in ("clock_pins", "leaf_share", "muxes", "gate")}
    print(f"predicted saving at the window {gained / 1e3:.3f} mW: flip-flop clock pins {parts['clock_pins']:.3f}, "
          f"leaf clock tree {parts['leaf_share']:.3f}, hold cells {parts['muxes']:.3f}, "
          f"less the gates {parts['gate']:.3f} and their tree loads {len(candidates) * per_sink * 1e3:.3f} mW")
    print(f"window power {data_total:.2f} mW before, {data_total - gained / 1e3:.2f} mW after")
    print(f"{'unit':<22} {'register':<50} {'flops':>5} {'window':>7} {'run':>7} {'saving uW':>10}")
    for bank in sorted(rows, key=lambda bank: -bank["saving_uw"])[:40]:
        register = re.sub(r" \(\d+\)$", "", bank["registers"][0]) + (f" +{len(bank['registers']) - 1}" if len(bank["registers"]) > 1 else "")
        print(f"{bank['unit']:<22} {register:<50} {bank['flops']:>5} {bank['duty_window']:>7.3f} {bank['duty_run']:>7.3f} {bank['saving_uw']:>10.1f}")

    gated = sum(gate_record["flops"] * (1 - gate_record["duty_window"]) for gate_record in data["gates"])
    mean_flop = sum(flop_energy[master] * count for master, count in flop_masters.items()) / sum(flop_masters.values())
    present = gated * (mean_flop * 1e-12 * frequency + per_sink)
    print(f"present clock gates: {sum(g['flops'] for g in data['gates'])} flip-flops, "
          f"{gated:.0f} of them stopped on average at the window, about {present * 1e3:.2f} mW kept off")
    if arguments.json:
        json.dump({"saving_mw": gained / 1e3, "banks": rows}, open(arguments.json, "w"), indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
