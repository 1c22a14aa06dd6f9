#!/usr/bin/env python3
# ==============================================================================
# netlist_edit.py : faulty netlist copies for the gate-level checks
# ==============================================================================
#
# netlist_edit.py scan-enable NETLIST.v BAD.v   first flip-flop of chain 3 never shifts
# netlist_edit.py undriven    NETLIST.v BAD.v   the cell that drives bist_done is cut off it
# netlist_edit.py scan-swap   NETLIST.v BAD.v   first two flip-flops of chain 3 swap their scan inputs
# netlist_edit.py gate-swap   NETLIST.v BAD.v   the first NAND2 that drives a flip-flop's D becomes a NOR2
# netlist_edit.py spare-gate-swap NETLIST.v BAD.v the first spare AND2 that drives a flip-flop's D
#                                                becomes an OR2

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from netlist import read_netlist  # noqa: E402

PASS_THROUGH = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
SCAN_FLOP = "sg13g2_sdf"


def next_flop(net):
    pending = [net]
    while pending:
        for instance, pin in netlist.loads.get(pending.pop(), []):
            master = netlist.cells[instance].master
            if master.startswith(SCAN_FLOP) and pin == "SCD":
                return instance
            if PASS_THROUGH.match(master):
                pending.append(netlist.cells[instance].pins["X"])
    return None


def statement_span(text, instance):
    escaped = "\\" + instance + " " if not re.fullmatch(r"[A-Za-z_]\w*", instance) else instance
    start = text.index(f" {escaped} (") if f" {escaped} (" in text else text.index(f" {escaped}(")
    return start, text.index(";", start)


def connect(text, instance, pin, value):
    start, end = statement_span(text, instance)
    statement, count = re.subn(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({value})", text[start:end])
    if count != 1:
        sys.exit(f"netlist_edit.py: {instance} has no single {pin} pin")
    return text[:start] + statement + text[end:]


def pin_text(text, instance, pin):
    start, end = statement_span(text, instance)
    match = re.search(rf"\.{pin}\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"netlist_edit.py: {instance} has no {pin} pin")
    return match.group(1)


fault, source, target = sys.argv[1:4]
netlist = read_netlist(source)
text = open(source).read()

if fault == "scan-enable":
    flop = next_flop(netlist.port_net("scan_in[3]"))
    if flop is None:
        sys.exit("netlist_edit.py: no flip-flop found on chain 3")
    text = connect(text, flop, "SCE", "1'b0")
    print(f"{fault}: {flop}.SCE connected to '1'b0'")

elif fault == "undriven":
    flop, pin = netlist.drivers.get(netlist.port_net("bist_done"), (None, None))
    if flop is None:
        sys.exit("netlist_edit.py: no cell drives bist_done")
    text = connect(text, flop, pin, "")
    print(f"{fault}: {flop}.{pin} connected to ''")

elif fault == "scan-swap":
    first = next_flop(netlist.port_net("scan_in[3]"))
    second = next_flop(netlist.cells[first].pins["Q"]) if first else None
    if second is None:
        sys.exit("netlist_edit.py: chain 3 has no two flip-flops")
    first_net, second_net = pin_text(text, first, "SCD"), pin_text(text, second, "SCD")
    text = connect(text, first, "SCD", second_net)
    text = connect(text, second, "SCD", first_net)
    print(f"{fault}: {first}.SCD and {second}.SCD swapped")

elif fault == "gate-swap":
    gate = next((name for name, cell in netlist.cells.items()
                 if cell.master == "sg13g2_nand2_1"
                 and any(netlist.cells[load].master.startswith(SCAN_FLOP) and pin == "D"
                         for load, pin in netlist.loads.get(cell.pins.get("Y"), []))), None)
    if gate is None:
        sys.exit("netlist_edit.py: no NAND2 drives a flip-flop's D")
    start, end = statement_span(text, gate)
    master_start = text.rindex("sg13g2_nand2_1", 0, start)
    text = text[:master_start] + "sg13g2_nor2_1" + text[master_start + len("sg13g2_nand2_1"):]
    print(f"{fault}: {gate} changed from NAND2 to NOR2")

elif fault == "spare-gate-swap":
    gate = next((name for name, cell in sorted(netlist.cells.items())
                 if name.startswith("spare_") and cell.master == "sg13g2_and2_1"
                 and any(pin == "D" for _, pin in netlist.loads.get(cell.pins.get("X"), []))), None)
    if gate is None:
        sys.exit("netlist_edit.py: no spare AND2 drives a flip-flop's D")
    start, end = statement_span(text, gate)
    master_start = text.rindex("sg13g2_and2_1", 0, start)
    text = text[:master_start] + "sg13g2_or2_1" + text[master_start + len("sg13g2_and2_1"):]
    print(f"{fault}: {gate} changed from AND2 to OR2")

else:
    sys.exit(f"netlist_edit.py: unknown fault {fault}")

open(target, "w").write(text)
