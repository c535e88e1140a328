#!/usr/bin/env python3
# ---------------------------------------------------------------
# view_early_arc_late.py : fault, the view's earliest outputs late
# ---------------------------------------------------------------
"""Usage: tests/faults/view_early_arc_late.py VIEW.lib DAMAGED.lib

deliberate test bug: writes a copy of a channel timing view in which every
early clock-to-output arc (the arcs that flow/derate_view.py marks with
sdf_cond "early") is 0.060 ns later, which makes hold at the registers
that read the channel look better than it is. The view check, given a
folder of views with this copy in place of one of them, must report hold
items on the optimistic side beyond the tolerance of 0.010 ns.
"""

import re
import sys

LATE = 0.060

source, damaged = sys.argv[1:3]
lines = open(source).read().split("\n")
tables_left, armed, changed = 0, False, 0
for number, line in enumerate(lines):
    if 'sdf_cond : "early";' in line:
        tables_left = 2
    elif tables_left and re.search(r"cell_(rise|fall)\(template_1\)", line):
        armed = True
    elif armed and "values(" in line:
        found = re.search(r'values\("([^"]*)"\)', line)
        numbers = ", ".join(f"{float(value) + LATE:.5f}" for value in found[1].split(","))
        lines[number] = line[:found.start(1)] + numbers + line[found.end(1):]
        armed, tables_left, changed = False, tables_left - 1, changed + 1
if not changed:
    sys.exit(f"{source}: no early clock-to-output arc")
open(damaged, "w").write("\n".join(lines))
print(f"{changed} early clock-to-output tables made {LATE:.3f} ns later")
