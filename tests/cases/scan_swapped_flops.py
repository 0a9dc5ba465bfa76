#!/usr/bin/env python3
# ---------------------------------------------------------------
# scan_swapped_flops.py : chain list with two flops exchanged
# ---------------------------------------------------------------

# expect: unloaded bits differ
# Usage: scan_swapped_flops.py CHAIN_LIST OUTPUT

import sys

source, target = sys.argv[1:3]
CHAIN = 10
FIRST = 200

lines = open(source).read().splitlines()
for number, line in enumerate(lines):
    fields = line.split()
    if fields and fields[0] == str(CHAIN):
        flops = fields[3:]
        flops[FIRST], flops[FIRST + 1] = flops[FIRST + 1], flops[FIRST]
        lines[number] = " ".join(fields[:3] + flops)
        print(f"chain {CHAIN}: {flops[FIRST + 1]} and {flops[FIRST]} exchanged")
open(target, "w").write("\n".join(lines) + "\n")
