#!/usr/bin/env python3
# ==============================================================================
# sram_stuck_bit.py : SRAM model copy with one data output bit stuck at 1
# ==============================================================================
#
# sram_stuck_bit.py MODEL.v FAULTY.v [BIT]

import re
import sys

source, target = sys.argv[1], sys.argv[2]
bit = int(sys.argv[3]) if len(sys.argv) > 3 else 17
text = open(source).read()

width = re.search(r"output\s*\[(\d+):0\]\s*A_DOUT\s*;", text)
functional = text.find("`ifdef FUNCTIONAL")
connection = text.find(".A_DOUT(A_DOUT)", functional)
if not width or functional < 0 or connection < 0:
    sys.exit(f"sram_stuck_bit.py: {source} has no functional A_DOUT connection")
size = int(width.group(1)) + 1

stuck = (f"`ifdef FUNCTIONAL\n    wire [{size - 1}:0] A_DOUT_ARRAY;\n"
         f"    assign A_DOUT = A_DOUT_ARRAY | ({size}'d1 << {bit});\n")
text = text[:connection] + ".A_DOUT(A_DOUT_ARRAY)" + text[connection + len(".A_DOUT(A_DOUT)"):]
text = text[:functional] + stuck + text[functional + len("`ifdef FUNCTIONAL\n"):]
open(target, "w").write(text)
print(f"A_DOUT[{bit}] stuck at 1 in {target}")
