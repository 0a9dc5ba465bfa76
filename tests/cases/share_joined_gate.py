#!/usr/bin/env python3
# ---------------------------------------------------------------
# share_joined_gate.py : one share-0 gate rewired to share 1
# ---------------------------------------------------------------

# expect: joined
# Usage: share_joined_gate.py NETLIST OUTPUT

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

flop = re.search(r"sky130_fd_sc_hd__s?df\w+\s+\\u_load_share1\.data\[0\]\S*\s*\((.*?)\);", text, re.DOTALL)
if not flop:
    sys.exit("no flop u_load_share1.data[0]")
share1_net = re.search(r"\.Q\((.*?)\)", flop.group(1), re.DOTALL).group(1).strip()

gate = re.search(r"(sky130_fd_sc_hd__(?:nand2|nor2|xor2|xnor2|and2|or2)_\d+\s+\\u_load_share0\.\S+\s*\(.*?\.B\()(.*?)(\))",
                 text, re.DOTALL)
if not gate:
    sys.exit("no two-input gate in u_load_share0")

edited = text[:gate.start(2)] + share1_net + " " + text[gate.end(2):]
open(target, "w").write(edited)
print(f"rewired pin B of {gate.group(1).split()[1]} from {gate.group(2).strip()} to {share1_net}")
