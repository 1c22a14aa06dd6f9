#!/usr/bin/env python3
# ==============================================================================
# def_extra_macros.py : DEF copy with every macro placed twice
# ==============================================================================
#
# def_extra_macros.py LAYOUT.def BAD.def
#
# The second copies add 1.31 mm2 of macro area to the same core.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
section = re.search(r"\nCOMPONENTS (\d+) ;\n(.*?)\nEND COMPONENTS", text, re.S)
statements = section.group(2).split(";")
copies = []
for statement in statements:
    match = re.match(r"\s*- (\S+) (RM_IHPSG13_\S+)", statement)
    if match:
        copies.append(statement.replace(f"- {match.group(1)} ", f"- {match.group(1)}_copy ", 1))
if not copies:
    sys.exit("def_extra_macros.py: no macro in the DEF")
body = ";".join(statements[:-1] + copies + statements[-1:])
count = int(section.group(1)) + len(copies)
text = text[:section.start()] + f"\nCOMPONENTS {count} ;\n{body}\nEND COMPONENTS" + text[section.end():]
open(target, "w").write(text)
print(f"{len(copies)} macros placed twice")
