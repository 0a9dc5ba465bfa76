#!/usr/bin/env python3
# ---------------------------------------------------------------
# xstate_rand_head_no_reset.py : randomness head flop without reset
# ---------------------------------------------------------------

# expect: rand_ready
# Usage: xstate_rand_head_no_reset.py NETLIST OUTPUT

# The head pointer holds its value until a beat is taken, so without its reset
# it stays unknown and reaches rand_ready once beats arrive.

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

flop = re.search(r"sky130_fd_sc_hd__(s?)dfrtp_(\d+)(\s+\\u_rand_buffer\.head\$\S*\s*\()(.*?)\);", text, re.DOTALL)
if not flop:
    sys.exit("no flop u_rand_buffer.head with a reset")
pins = re.sub(r",?\s*\.RESET_B\([^)]*\)", "", flop.group(4)).strip().rstrip(",")
edited = (text[:flop.start()] + f"sky130_fd_sc_hd__{flop.group(1)}dfxtp_{flop.group(2)}{flop.group(3)}"
          + pins + ");" + text[flop.end():])
open(target, "w").write(edited)
print("u_rand_buffer.head now has no reset")
