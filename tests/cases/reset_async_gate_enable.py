#!/usr/bin/env python3
# ---------------------------------------------------------------
# reset_async_gate_enable.py : one macro gate enable reset asynchronously
# ---------------------------------------------------------------
# expect: asynchronous reset behind memory control
# Usage: reset_async_gate_enable.py NETLIST OUTPUT

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

pattern = re.compile(r"sky130_fd_sc_hd__dfxtp_(\d) (\\u_coef_share0_bank1\.write_selected\S*)\s*\(\n(\s*)\.CLK\(")
match = pattern.search(text)
if not match:
    sys.exit("reset_async_gate_enable: no write select flop of a gated bank found")
replacement = (f"sky130_fd_sc_hd__dfrtp_{match.group(1)} {match.group(2)}  (\n"
               f"{match.group(3)}.RESET_B(core_rst_n),\n{match.group(3)}.CLK(")
open(target, "w").write(text[:match.start()] + replacement + text[match.end():])
