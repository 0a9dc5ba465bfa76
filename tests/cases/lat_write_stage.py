#!/usr/bin/env python3
# ---------------------------------------------------------------
# lat_write_stage.py : a register before one bank data pin
# ---------------------------------------------------------------

# expect: write_path_registers
# Usage: lat_write_stage.py NETLIST OUTPUT

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

macro = re.search(r"sky130_sram_1kbyte_1rw1r_32x256_8\s+\\u_coef_share0_bank0\.u_macro\s*\((.*?)\);", text, re.DOTALL)
if not macro:
    sys.exit("no macro u_coef_share0_bank0.u_macro")
din = re.search(r"\.din0\(\{(.*?)\}\)", macro.group(1), re.DOTALL)
bits = [bit.strip() for bit in din.group(1).split(",")]
position = len(bits) - 1
original = bits[position]
bits[position] = "write_stage_q"

body = macro.group(1)[:din.start(1)] + ", ".join(bits) + " " + macro.group(1)[din.end(1):]
stage = ("  wire write_stage_q;\n"
         "  sky130_fd_sc_hd__dfxtp_1 \\u_write_crossbar_share0.write_stage  (\n"
         f"    .CLK(core_clk),\n    .D({original}),\n    .Q(write_stage_q)\n  );\n")
edited = text[:macro.start()] + stage + text[macro.start():macro.start(1)] + body + text[macro.end(1):]
open(target, "w").write(edited)
print(f"u_coef_share0_bank0 din0[0] now takes {original} through a register")
