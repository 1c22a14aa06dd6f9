#!/usr/bin/env python3
# ==============================================================================
# netlist_edit.py : faulty netlist copies for the gate-level checks
# ==============================================================================
#
# netlist_edit.py scan-enable NETLIST.v BAD.v   first flip-flop of chain 3 never shifts
# netlist_edit.py undriven    NETLIST.v BAD.v   the cell that drives bist_done is cut off it

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from netlist import read_netlist  # noqa: E402

PASS_THROUGH = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")

fault, source, target = sys.argv[1:4]
netlist = read_netlist(source)

if fault == "scan-enable":
    pending, flop = [netlist.port_net("scan_in[3]")], None
    while pending and flop is None:
        for instance, pin in netlist.loads.get(pending.pop(), []):
            master = netlist.cells[instance].master
            if master.startswith("sg13g2_sdf") and pin == "SCD":
                flop = instance
            elif PASS_THROUGH.match(master):
                pending.append(netlist.cells[instance].pins["X"])
    pin, value = "SCE", "1'b0"
elif fault == "undriven":
    flop, pin = netlist.drivers.get(netlist.port_net("bist_done"), (None, None))
    value = ""
else:
    sys.exit(f"netlist_edit.py: unknown fault {fault}")

if flop is None:
    sys.exit(f"netlist_edit.py: no cell found for {fault}")

text = open(source).read()
escaped = "\\" + flop + " " if not re.fullmatch(r"[A-Za-z_]\w*", flop) else flop
start = text.index(f" {escaped} (") if f" {escaped} (" in text else text.index(f" {escaped}(")
end = text.index(";", start)
statement, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({value})", text[start:end])
if count != 1:
    sys.exit(f"netlist_edit.py: {flop} has no single {pin} pin")
open(target, "w").write(text[:start] + statement + text[end:])
print(f"{fault}: {flop}.{pin} connected to '{value}'")
