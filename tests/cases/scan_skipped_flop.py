#!/usr/bin/env python3
# ---------------------------------------------------------------
# scan_skipped_flop.py : one flop cut out of a scan chain
# ---------------------------------------------------------------

# expect: measured length
# Usage: scan_skipped_flop.py NETLIST CHAIN_LIST OUTPUT

import re
import sys

netlist, chain_list, target = sys.argv[1:4]
CHAIN    = 2
POSITION = 10

flops = None
for line in open(chain_list):
    fields = line.split()
    if fields and fields[0] == str(CHAIN):
        flops = fields[3:]
if not flops:
    sys.exit(f"no chain {CHAIN}")

text = open(netlist).read()


def instance(name):
    match = re.search(r"sky130_fd_sc_hd__sdf\w+\s+" + re.escape("\\" + name) + r"\s+\((.*?)\);", text, re.DOTALL)
    if not match:
        sys.exit(f"no flop {name}")
    return match


# The flop after POSITION takes its scan data from the flop before it
source = re.search(r"\.Q\((.*?)\)", instance(flops[POSITION - 1]).group(1), re.DOTALL).group(1).strip()
victim = instance(flops[POSITION + 1])
body = re.sub(r"\.SCD\((.*?)\)", lambda m: f".SCD({source} )", victim.group(1), count=1, flags=re.DOTALL)
open(target, "w").write(text[:victim.start(1)] + body + text[victim.end(1):])
print(f"chain {CHAIN}: {flops[POSITION + 1]} now shifts from {flops[POSITION - 1]}, skipping {flops[POSITION]}")
