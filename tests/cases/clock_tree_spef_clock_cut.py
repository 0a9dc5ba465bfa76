#!/usr/bin/env python3
# ---------------------------------------------------------------
# clock_tree_spef_clock_cut.py : parasitics without the clock nets
# ---------------------------------------------------------------

# expect: clock network drivers without parasitics
# Usage: clock_tree_spef_clock_cut.py SPEF OUTPUT

import re
import sys

source, target = sys.argv[1:3]
CLOCK_NET = re.compile(r"(clknet_.*|core_clk|ring_clk)$")
MAP_ENTRY = re.compile(r"(\*\d+) (\S+)$")

names = {}
in_map = False
skipping = False
dropped = 0
with open(source) as spef, open(target, "w") as output:
    for line in spef:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not MAP_ENTRY.match(line.rstrip("\n")):
            in_map = False
        elif in_map and MAP_ENTRY.match(line.rstrip("\n")):
            index, name = MAP_ENTRY.match(line.rstrip("\n")).groups()
            names[index] = name

        if line.startswith("*D_NET"):
            net = line.split()[1]
            skipping = bool(CLOCK_NET.match(names.get(net, net)))
            dropped += skipping
        if not skipping:
            output.write(line)
        elif line.startswith("*END"):
            skipping = False

if dropped == 0:
    sys.exit(f"{source}: no clock nets found")
print(f"{dropped} clock nets left out of {target}")
