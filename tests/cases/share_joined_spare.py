#!/usr/bin/env python3
# ---------------------------------------------------------------
# share_joined_spare.py : a spare NAND2 wired across the shares
# ---------------------------------------------------------------

# expect: joins share 0 and share 1
# Usage: share_joined_spare.py NETLIST SPARE OUTPUT

import re
import sys

source, spare, target = sys.argv[1:4]
text = open(source).read()

share0_net = r"\u_load_share0.data[0] "
share1_net = r"\u_load_share1.data[0] "
for net in (share0_net, share1_net):
    if f"wire {net};" not in text:
        sys.exit(f"no wire {net.strip()}")

# The spare must still be unused: both inputs on its group's tie net
cell = re.search(r"sky130_fd_sc_hd__nand2_\d+\s+" + re.escape(spare) + r"\s+\((.*?)\);", text, re.DOTALL)
if not cell:
    sys.exit(f"no NAND2 {spare}")
inputs = re.findall(r"\.(\w+)\((.*?)\)", cell.group(1), re.DOTALL)
if sorted(pin for pin, _ in inputs) != ["A", "B"] or len({net.strip() for _, net in inputs}) != 1 \
        or not inputs[0][1].strip().endswith("_low"):
    sys.exit(f"{spare} is not an unused spare: {cell.group(1).strip()}")

body = f".A({share0_net}),\n    .B({share1_net}),\n    .Y(spare_joined)"
declaration = "wire spare_joined;\n "
edited = text[:cell.start()] + declaration + text[cell.start():cell.start(1)] + body + text[cell.end(1):]
open(target, "w").write(edited)
print(f"{spare} now takes {share0_net.strip()} and {share1_net.strip()} and drives spare_joined")
