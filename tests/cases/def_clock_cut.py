#!/usr/bin/env python3
# ==============================================================================
# def_clock_cut.py : DEF copy with one flip-flop cut from its clock
# ==============================================================================
#
# def_clock_cut.py LAYOUT.def BAD.def

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
nets = text.index("\nNETS ")
flops = set(re.findall(r"\n\s*- (\S+) sg13g2_sdf\w+", text[:nets]))
for match in re.finditer(r"\( (\S+) CLK \)", text[nets:]):
    if match.group(1) in flops:
        start, end = nets + match.start(), nets + match.end()
        open(target, "w").write(text[:start] + text[end:])
        print(f"{match.group(1)}/CLK cut from its clock net")
        sys.exit(0)
sys.exit("def_clock_cut.py: no flip-flop clock pin in the nets")
