#!/usr/bin/env python3
# ---------------------------------------------------------------
# floorplan_spare_stitched.py : an unused spare flop on chain 6
# ---------------------------------------------------------------

# expect: whose clock is on a spare tie net
# Usage: floorplan_spare_stitched.py DEF CHAIN_LIST SPARE OUTPUT_DEF OUTPUT_CHAIN_LIST
#
# The spare is stitched in front of the second flop of chain 6 and listed
# there. Its D, CLK and RESET_B stay on its group's tie net.

import re
import sys

source, chain_list, spare, target, chains_out = sys.argv[1:6]
CHAIN = "6"
text = open(source).read()
lines = open(chain_list).read().splitlines()

index = next((number for number, line in enumerate(lines) if line.split()[:1] == [CHAIN]), None)
if index is None:
    sys.exit(f"no chain {CHAIN}")
chain, kind, length, *flops = lines[index].split()
victim = re.sub(r"([\[\]])", r"\\\1", flops[1])


def replace_once(old, new):
    global text
    if text.count(old) != 1:
        sys.exit(f"'{old}' found {text.count(old)} times, not once")
    text = text.replace(old, new)


replace_once(f" ( {spare} SCD )", "")
replace_once(f" ( {spare} SCE )", "")
replace_once(f"( {victim} SCD )", f"( {spare} SCD )")
replace_once(f"( {victim} SCE )", f"( {victim} SCE ) ( {spare} SCE )")
replace_once("\nEND NETS", f"\n    - spare_chain_q ( {spare} Q ) ( {victim} SCD ) + USE SIGNAL ;\nEND NETS")
count = re.search(r"^NETS (\d+) ;", text, re.MULTILINE)
text = text[:count.start(1)] + str(int(count.group(1)) + 1) + text[count.end(1):]

flops.insert(1, spare)
lines[index] = " ".join([chain, kind, str(len(flops))] + flops)
open(target, "w").write(text)
open(chains_out, "w").write("\n".join(lines) + "\n")
print(f"{spare} stitched in front of {flops[2]} on chain {CHAIN}")
