#!/usr/bin/env python3
# ==============================================================================
# drop_output.py : an output port of a flat netlist made a wire
# ==============================================================================
#
# drop_output.py NETLIST.v PORT OUT.v
#
# The port leaves the module's port list and its declaration becomes a wire,
# so that what drives it stays in the netlist but is no longer compared.

import re
import sys

source, port, target = sys.argv[1:4]
text = open(source).read()

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
if header is None:
    sys.exit(f"drop_output.py: no module header in {source}")
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"drop_output.py: {port} is not a port of the module in {source}")
names.remove(port)
text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]

declaration = re.compile(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)}\s*;", re.M)
text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text)
if count != 1:
    sys.exit(f"drop_output.py: {count} output declarations of {port} in {source}")

open(target, "w").write(text)
print(f"drop_output.py: {port} of {source} is a wire in {target}")
