#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py : scan chain tracing through a gate-level netlist
# ==============================================================================
#
# scan_chains.py NETLIST.v CHAINS.svh [--chains 16]
#
# Follows each scan_in port through buffers and inverters to the scan input
# of one flip-flop, then from its Q to the next, until scan_out. Writes the
# lengths and output polarities as an include for the shift testbench.

import argparse
import re
import sys

from netlist import read_netlist

BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
FLOP = re.compile(r"^sg13g2_s?df\w+$")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("include")
parser.add_argument("--chains", type=int, default=16)
arguments = parser.parse_args()

netlist = read_netlist(arguments.netlist)
cells = netlist.cells
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


# Scan inputs and the scan_out port that a net reaches through buffers
def reached(net):
    flops, ports = [], []
    pending = [(net, False)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in netlist.output_ports.get(current, []):
            if port.startswith("scan_out["):
                ports.append((port, inverted))
        for instance, pin in netlist.loads.get(current, []):
            master = cells[instance].master
            if SCAN_FLOP.match(master) and pin == "SCD":
                flops.append((instance, inverted))
            elif BUFFER.match(master) and pin == "A":
                pending.append((cells[instance].pins.get("X"), inverted))
            elif INVERTER.match(master) and pin == "A":
                pending.append((cells[instance].pins.get("Y"), not inverted))
    return flops, ports


scan_flops = {name for name, cell in cells.items() if SCAN_FLOP.match(cell.master)}
owner = {}
lengths, inversions = [], []

for chain in range(arguments.chains):
    net = netlist.port_net(f"scan_in[{chain}]")
    members = []
    inverted = False
    end = None
    while net is not None:
        flops, ports = reached(net)
        if len(flops) > 1:
            fail(f"chain {chain} forks after {len(members)} flip-flops into {', '.join(f for f, _ in flops[:3])}")
            break
        if flops and ports:
            fail(f"chain {chain} reaches both a flip-flop and {ports[0][0]} after {len(members)} flip-flops")
            break
        if not flops:
            end = ports
            break
        instance, flip = flops[0]
        if instance in owner:
            fail(f"chain {chain} reaches {instance}, already in chain {owner[instance]}")
            break
        owner[instance] = chain
        members.append(instance)
        inverted ^= flip
        net = cells[instance].pins.get("Q")
        if net is None:
            fail(f"chain {chain}: {instance} has no Q connection")
            break
    else:
        fail(f"chain {chain}: scan_in[{chain}] is not connected")
    if end is None:
        lengths.append(0)
        inversions.append(0)
        continue
    if [port for port, _ in end] != [f"scan_out[{chain}]"]:
        fail(f"chain {chain} ends at {[port for port, _ in end] or 'no port'} after {len(members)} flip-flops")
    if not members:
        fail(f"chain {chain} holds no flip-flop")
    inverted ^= end[0][1] if end else False
    lengths.append(len(members))
    inversions.append(int(inverted))
    print(f"chain {chain:2d}: {len(members):5d} flip-flops{', inverting' if inverted else ''}")

# Every flip-flop but the spares in a chain
print(f"scan flip-flops: {len(scan_flops)}, in chains: {len(owner)}")
unchained = sorted(name for name, cell in cells.items() if FLOP.match(cell.master) and name not in owner)
spare = [name for name in unchained if name.startswith("spare_")]
print(f"flip-flops in no chain: {len(unchained)}, spare: {len(spare)}")
if len(unchained) > len(spare):
    first = next(name for name in unchained if not name.startswith("spare_"))
    fail(f"{len(unchained) - len(spare)} flip-flops outside the spare groups are in no chain, e.g. {first}")

with open(arguments.include, "w") as include:
    include.write(f"localparam int CHAINS = {arguments.chains};\n")
    include.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
    include.write(f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{', '.join(map(str, inversions))}}};\n")

if failures:
    print(f"scan_chains: FAIL, {len(failures)} faults")
    sys.exit(1)
print(f"scan_chains: PASS, {arguments.chains} chains of {min(lengths)} to {max(lengths)} flip-flops")
