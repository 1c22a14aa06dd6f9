# ==============================================================================
# enable_banks.py : load-enabled register banks and their enable duty
# ==============================================================================

import argparse
import collections
import json
import random
import re
import sys

from netlist import read_netlist

CONE_DEPTH      = 6
CONE_LEAVES     = 16
CONE_LEAVES_MAX = 48
RANDOM_PATTERNS = 1 << 14
PROBE_CLOCK = "tsd_tb.dut.core_clk"
PROBE_ROOT  = "tsd_tb.dut"


def all_ones(width):
    return (1 << width) - 1


# Cell functions on truth tables
FUNCTIONS = {
    "buf":     lambda p, m: p["A"],
    "dlygate": lambda p, m: p["A"],
    "inv":     lambda p, m: m ^ p["A"],
    "and2":    lambda p, m: p["A"] & p["B"],
    "and3":    lambda p, m: p["A"] & p["B"] & p["C"],
    "and4":    lambda p, m: p["A"] & p["B"] & p["C"] & p["D"],
    "or2":     lambda p, m: p["A"] | p["B"],
    "or3":     lambda p, m: p["A"] | p["B"] | p["C"],
    "or4":     lambda p, m: p["A"] | p["B"] | p["C"] | p["D"],
    "nand2":   lambda p, m: m ^ (p["A"] & p["B"]),
    "nand3":   lambda p, m: m ^ (p["A"] & p["B"] & p["C"]),
    "nand4":   lambda p, m: m ^ (p["A"] & p["B"] & p["C"] & p["D"]),
    "nor2":    lambda p, m: m ^ (p["A"] | p["B"]),
    "nor3":    lambda p, m: m ^ (p["A"] | p["B"] | p["C"]),
    "nor4":    lambda p, m: m ^ (p["A"] | p["B"] | p["C"] | p["D"]),
    "nand2b":  lambda p, m: m ^ ((m ^ p["A_N"]) & p["B"]),
    "nand3b":  lambda p, m: m ^ ((m ^ p["A_N"]) & p["B"] & p["C"]),
    "nor2b":   lambda p, m: m ^ (p["A"] | (m ^ p["B_N"])),
    "xor2":    lambda p, m: p["A"] ^ p["B"],
    "xnor2":   lambda p, m: m ^ p["A"] ^ p["B"],
    "a21o":    lambda p, m: (p["A1"] & p["A2"]) | p["B1"],
    "a21oi":   lambda p, m: m ^ ((p["A1"] & p["A2"]) | p["B1"]),
    "a22oi":   lambda p, m: m ^ ((p["A1"] & p["A2"]) | (p["B1"] & p["B2"])),
    "a221oi":  lambda p, m: m ^ ((p["A1"] & p["A2"]) | (p["B1"] & p["B2"]) | p["C1"]),
    "o21ai":   lambda p, m: m ^ ((p["A1"] | p["A2"]) & p["B1"]),
    "mux2":    lambda p, m: (p["A1"] & p["S"]) | (p["A0"] & (m ^ p["S"])),
    "tiehi":   lambda p, m: m,
    "tielo":   lambda p, m: 0,
}


def function_of(master):
    match = re.match(r"sg13g2_(\w+?)_\d+$", master)
    return FUNCTIONS.get(match.group(1)) if match else None


def plain_register(instance):
    name = instance.split("$")[0]
    return re.sub(r"\[\d+\]$", "", name)


def unit_of(instance):
    return instance.split(".")[0] if "." in instance else "(top)"


# ------------------------------------------------------------------------------
# Cone of a flip-flop's D input
# ------------------------------------------------------------------------------

def d_cone(netlist, d_net, limit):
    gates, leaves, depth = {}, [], {d_net: 0}
    frontier = [d_net]
    while frontier:
        net = frontier.pop(0)
        driver = netlist.drivers.get(net)
        cell = netlist.cells[driver[0]] if driver else None
        function = function_of(cell.master) if cell else None
        if function is None or depth[net] >= limit:
            leaves.append(net)
            continue
        inputs = [pin_net for pin, pin_net in cell.pins.items() if pin_net != net]
        gates[net] = (function, {pin: pin_net for pin, pin_net in cell.pins.items() if pin_net != net})
        step = 0 if re.match(r"sg13g2_(buf|inv|dlygate)", cell.master) else 1
        for pin_net in inputs:
            if pin_net not in depth:
                depth[pin_net] = depth[net] + step
                frontier.append(pin_net)
    return gates, leaves, depth


def evaluate(gates, order, tables, mask, cut=None):
    values = dict(tables)
    for net in order:
        if net == cut:
            continue
        function, pins = gates[net]
        values[net] = function({pin: values[pin_net] for pin, pin_net in pins.items()}, mask)
    return values


def topological(gates):
    order, seen = [], set()

    def visit(net):
        if net in seen or net not in gates:
            return
        seen.add(net)
        for pin_net in gates[net][1].values():
            visit(pin_net)
        order.append(net)

    for net in gates:
        visit(net)
    return order


def hold_condition(netlist, flop):
    """Nearest net whose one value makes D equal Q, whatever the cone's other inputs."""
    d_net, q_net = flop.pins.get("D"), flop.pins.get("Q")
    if d_net is None or q_net is None:
        return None
    result = None
    for limit in range(1, CONE_DEPTH + 1):
        gates, leaves, depth = d_cone(netlist, d_net, limit)
        if len(leaves) > CONE_LEAVES_MAX:
            return result or "too wide"
        if q_net not in leaves:
            result = None
            continue
        result = cone_hold(gates, leaves, depth, d_net, q_net)
        if result:
            return result
    return result


def cone_hold(gates, leaves, depth, d_net, q_net):
    variables = leaves + ["(cut)"]
    exhaustive = len(leaves) <= CONE_LEAVES
    width = 1 << len(variables) if exhaustive else RANDOM_PATTERNS
    mask = all_ones(width)
    tables = {}
    generator = random.Random(len(leaves))
    for index, net in enumerate(variables):
        if exhaustive:
            block = 1 << index
            pattern = 0
            for start in range(block, width, 2 * block):
                pattern |= all_ones(block) << start
        else:
            pattern = generator.getrandbits(width)
        tables[net] = pattern
    cut_table = tables.pop("(cut)")
    order = topological(gates)
    q_table = tables[q_net]

    candidates = sorted((net for net in depth if net not in (d_net, q_net)), key=lambda net: (depth[net], net))
    for net in candidates:
        trial = dict(tables)
        trial[net] = cut_table
        values = evaluate(gates, order, trial, mask, cut=net)
        difference = values[d_net] ^ q_table
        for hold_value, select in ((0, mask ^ cut_table), (1, cut_table)):
            if difference & select == 0 and difference & (mask ^ select) != 0:
                return net, hold_value, exhaustive
    return None


def normalize(netlist, net, hold_value):
    while True:
        driver = netlist.drivers.get(net)
        if not driver:
            return net, hold_value
        cell = netlist.cells[driver[0]]
        kind = re.match(r"sg13g2_(\w+?)_\d+$", cell.master)
        kind = kind.group(1) if kind else ""
        if kind in ("buf", "dlygate"):
            net = cell.pins["A"]
        elif kind == "inv":
            net, hold_value = cell.pins["A"], 1 - hold_value
        else:
            return net, hold_value


# ------------------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------------------

def find_banks(arguments):
    netlist = read_netlist(arguments.netlist)
    flops = {name: cell for name, cell in netlist.cells.items() if re.match(r"sg13g2_s?dfr", cell.master)}
    gates = {name: cell for name, cell in netlist.cells.items() if cell.master.startswith("sg13g2_slgcp")}
    free_running = {name for name, cell in flops.items() if cell.pins.get("CLK") == arguments.clock}

    banks = collections.defaultdict(list)
    wide, named, found_named, found_unnamed, sampled = [], 0, 0, [], 0
    for name in sorted(free_running):
        is_named = "$_DFFE_" in name
        named += is_named
        hold = hold_condition(netlist, flops[name])
        if hold == "too wide":
            wide.append(name)
            continue
        if hold is None:
            continue
        found_named += is_named
        if not is_named:
            found_unnamed.append(name)
        net, hold_value = normalize(netlist, hold[0], hold[1])
        banks[(net, hold_value)].append(name)
        sampled += not hold[2]

    missed = sorted(name for name in free_running if "$_DFFE_" in name
                    and not any(name in members for members in banks.values()))
    records = []
    for (net, hold_value), members in sorted(banks.items(), key=lambda item: (-len(item[1]), item[0])):
        registers = collections.Counter(plain_register(member) for member in members)
        units = collections.Counter(unit_of(member) for member in members)
        records.append({
            "net": net,
            "enable_value": 1 - hold_value,
            "flops": len(members),
            "unit": "+".join(sorted(units)),
            "registers": [f"{register} ({count})" for register, count in registers.most_common()],
            "members": members,
        })

    gate_records = []
    for name, cell in sorted(gates.items()):
        clocked = sum(1 for flop in flops.values() if flop.pins.get("CLK") == cell.pins["GCLK"])
        registers = collections.Counter(plain_register(flop_name) for flop_name, flop in flops.items()
                                        if flop.pins.get("CLK") == cell.pins["GCLK"])
        gate_records.append({"instance": name, "net": cell.pins["GATE"], "enable_value": 1, "flops": clocked,
                             "unit": unit_of(name),
                             "registers": [f"{register} ({count})" for register, count in registers.most_common()]})

    summary = {
        "flops": len(flops),
        "free_running": len(free_running),
        "gated": sum(1 for cell in flops.values() if cell.pins.get("CLK") in {g.pins["GCLK"] for g in gates.values()}),
        "named_dffe": named,
        "structural": sum(record["flops"] for record in records),
        "structural_named": found_named,
        "structural_unnamed": found_unnamed,
        "named_missed": missed,
        "too_wide": wide,
        "decided_by_random_patterns": sampled,
        "banks": len(records),
    }
    json.dump({"summary": summary, "banks": records, "gates": gate_records}, open(arguments.banks, "w"), indent=1)
    write_probe(records, gate_records, arguments.probe)

    print(f"flip-flops {summary['flops']}, on {arguments.clock} {summary['free_running']}, behind clock gates {summary['gated']}")
    print(f"load-enabled by name ($_DFFE_) {named}, by structure {summary['structural']} "
          f"({found_named} of them named, {len(found_unnamed)} not), named but not found {len(missed)}, cone too wide {len(wide)}")
    print(f"hold conditions proved on every input pattern {summary['structural'] - sampled}, "
          f"on {RANDOM_PATTERNS} random patterns of a wider cone {sampled}")
    print(f"banks {len(records)}, of four or more flip-flops {sum(1 for record in records if record['flops'] >= 4)}")
    for name in found_unnamed:
        print(f"structural, not named: {name}")
    for name in missed:
        print(f"named, not structural: {name}")
    return 0


# ------------------------------------------------------------------------------
# Probe of the enables
# ------------------------------------------------------------------------------

def reference(net):
    if re.fullmatch(r"[A-Za-z_][\w$]*", net) or re.fullmatch(r"[A-Za-z_]\w*\[\d+\]", net) and "." not in net:
        return f"{PROBE_ROOT}.{net}"
    return f"{PROBE_ROOT}.\\{net} "


def write_probe(records, gate_records, path):
    enables = [(record["net"], record["enable_value"]) for record in records] + \
              [(record["net"], record["enable_value"]) for record in gate_records]
    count = len(enables)
    lines = [
        "// generated by scripts/enable_banks.py: enable duty of the load-enabled banks and clock gates",
        "`timescale 1ns/1ps",
        "module duty_probe;",
        f"  localparam int ENABLES = {count};",
        "  real from_ns, to_ns;",
        "  longint unsigned cycles, window_cycles;",
        "  longint unsigned active [ENABLES];",
        "  longint unsigned window_active [ENABLES];",
        "  longint unsigned unknown [ENABLES];",
        f"  logic [ENABLES-1:0] sample;",
        "",
        "  initial begin",
        "    if (!$value$plusargs(\"duty_from_ns=%f\", from_ns) || !$value$plusargs(\"duty_to_ns=%f\", to_ns))",
        "      $fatal(1, \"duty_probe: +duty_from_ns and +duty_to_ns are required\");",
        "    cycles = 0;",
        "    window_cycles = 0;",
        "    for (int index = 0; index < ENABLES; index++) begin",
        "      active[index] = 0;",
        "      window_active[index] = 0;",
        "      unknown[index] = 0;",
        "    end",
        "  end",
        "",
        "  always_comb begin",
    ]
    for index, (net, value) in enumerate(enables):
        lines.append(f"    sample[{index}] = {reference(net)};" if value else f"    sample[{index}] = !{reference(net)};")
    lines += [
        "  end",
        "",
        f"  always @(posedge {PROBE_CLOCK}) begin",
        "    automatic bit in_window = $realtime >= from_ns && $realtime < to_ns;",
        "    cycles++;",
        "    if (in_window)",
        "      window_cycles++;",
        "    for (int index = 0; index < ENABLES; index++) begin",
        "      if ($isunknown(sample[index]))",
        "        unknown[index]++;",
        "      else if (sample[index]) begin",
        "        active[index]++;",
        "        if (in_window)",
        "          window_active[index]++;",
        "      end",
        "    end",
        "  end",
        "",
        "  final begin",
        "    $display(\"DUTY cycles %0d window %0d from %.1f to %.1f\", cycles, window_cycles, from_ns, to_ns);",
        "    for (int index = 0; index < ENABLES; index++)",
        "      $display(\"DUTY %0d %0d %0d %0d\", index, window_active[index], active[index], unknown[index]);",
        "  end",
        "endmodule",
    ]
    open(path, "w").write("\n".join(lines) + "\n")


# ------------------------------------------------------------------------------
# Duty from the probe's run
# ------------------------------------------------------------------------------

def figures(path):
    values, passed = {}, False
    for line in open(path, errors="replace"):
        match = re.match(r"FIGURE (\w+) (\S+)", line)
        if match:
            values[match.group(1)] = float(match.group(2))
        passed |= line.startswith("BENCH PASS")
    return values, passed


def window_arguments(arguments):
    values, passed = figures(arguments.log)
    if not passed or "virus_start_ns" not in values or "virus_end_ns" not in values:
        print(f"FAIL: {arguments.log} has no BENCH PASS or no window figures")
        return 1
    print(f"+duty_from_ns={values['virus_start_ns']:g} +duty_to_ns={values['virus_end_ns']:g}")
    return 0


def measure(arguments):
    data = json.load(open(arguments.banks))
    values, passed = figures(arguments.log)
    failures = []
    if not passed:
        failures.append(f"{arguments.log} does not end in BENCH PASS")
    lines = [line.split() for line in open(arguments.log, errors="replace") if line.startswith("DUTY ")]
    header = [line for line in lines if line[1] == "cycles"]
    rows = {int(line[1]): [int(field) for field in line[2:5]] for line in lines if line[1] != "cycles"}
    enables = data["banks"] + data["gates"]
    if not header or len(rows) != len(enables):
        failures.append(f"probe printed {len(rows)} of {len(enables)} enables")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1
    cycles, window_cycles = int(header[0][2]), int(header[0][4])
    probe_from, probe_to = float(header[0][6]), float(header[0][8])
    if abs(probe_from - values.get("virus_start_ns", -1)) > 0.5 or abs(probe_to - values.get("virus_end_ns", -1)) > 0.5:
        print(f"FAIL: probe window {probe_from} to {probe_to} ns is not the run's window "
              f"{values.get('virus_start_ns')} to {values.get('virus_end_ns')} ns")
        return 1
    for index, record in enumerate(enables):
        window_active, active, unknown = rows[index]
        record["duty_window"] = window_active / window_cycles
        record["duty_run"] = active / cycles
        record["unknown_samples"] = unknown
    data["run"] = {"cycles": cycles, "window_cycles": window_cycles, "from_ns": probe_from, "to_ns": probe_to,
                   "bench_cycles": values.get("cycles")}
    json.dump(data, open(arguments.output, "w"), indent=1)

    print(f"window {probe_from:g} to {probe_to:g} ns, {window_cycles} core_clk cycles of {cycles} in the run")
    unknown_banks = [record for record in enables if record["unknown_samples"]]
    print(f"enables with unknown samples: {len(unknown_banks)} "
          f"(most {max((record['unknown_samples'] for record in unknown_banks), default=0)} cycles)")
    print(f"{'unit':<22} {'register':<58} {'flops':>5} {'window':>7} {'run':>7}")
    for record in data["banks"][:arguments.top]:
        register = record["registers"][0] + (f" +{len(record['registers']) - 1}" if len(record["registers"]) > 1 else "")
        print(f"{record['unit']:<22} {register:<58} {record['flops']:>5} {record['duty_window']:>7.3f} {record['duty_run']:>7.3f}")
    print("clock gates")
    for record in data["gates"]:
        print(f"{record['instance']:<70} {record['flops']:>5} {record['duty_window']:>7.3f} {record['duty_run']:>7.3f}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Load-enabled register banks and their enable duty")
    commands = parser.add_subparsers(dest="command", required=True)
    find = commands.add_parser("find")
    find.add_argument("netlist")
    find.add_argument("--clock", default="core_clk")
    find.add_argument("--banks", required=True)
    find.add_argument("--probe", required=True)
    window = commands.add_parser("window")
    window.add_argument("log")
    duty = commands.add_parser("duty")
    duty.add_argument("banks")
    duty.add_argument("log")
    duty.add_argument("--output", required=True)
    duty.add_argument("--top", type=int, default=40)
    arguments = parser.parse_args()
    return {"find": find_banks, "window": window_arguments, "duty": measure}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
