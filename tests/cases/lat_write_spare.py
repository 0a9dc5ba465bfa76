#!/usr/bin/env python3
# ---------------------------------------------------------------
# lat_write_spare.py : a spare flop before one bank data pin
# ---------------------------------------------------------------

# expect: write_path_registers
# Usage: lat_write_spare.py NETLIST SPARE OUTPUT

import re
import sys

source, spare, target = sys.argv[1:4]
text = open(source).read()

macro = re.search(r"sky130_sram_1kbyte_1rw1r_32x256_8\s+\\u_coef_share0_bank0\.u_macro\s*\((.*?)\);", text, re.DOTALL)
if not macro:
    sys.exit("no macro u_coef_share0_bank0.u_macro")
din = re.search(r"\.din0\(\{(.*?)\}\)", macro.group(1), re.DOTALL)
bits = [bit.strip() for bit in din.group(1).split(",")]
original = bits[-1]
bits[-1] = "spare_write_q"

# Clock and reset of the bank's own write address register
owner = re.search(r"sky130_fd_sc_hd__sdf\w+\s+\\u_address_unit\.write_address\[0\]\S*\s*\((.*?)\);", text, re.DOTALL)
if not owner:
    sys.exit("no flop u_address_unit.write_address[0]")
clock = re.search(r"\.CLK\((.*?)\)", owner.group(1), re.DOTALL).group(1).strip()

cell = re.search(r"(sky130_fd_sc_hd__sdfrtp_\d+\s+" + re.escape(spare) + r"\s+\()(.*?)(\);)", text, re.DOTALL)
if not cell:
    sys.exit(f"no spare flop {spare}")
pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\((.*?)\)", cell.group(2), re.DOTALL))
tie = pins.get("CLK", "")
if not tie.endswith("_low") or set(pins.values()) != {tie}:
    sys.exit(f"{spare} is not an unused spare")

# Held out of reset by the tie cell's high output, since the group's tie
# drives low only
body = (f".D({original} ),\n    .Q(spare_write_q),\n    .RESET_B(spare_write_high),\n"
        f"    .SCD({tie}),\n    .SCE({tie}),\n    .CLK({clock} )")
tie_cell = re.search(r"sky130_fd_sc_hd__conb_1\s+(\w+)\s+\(\.LO\(" + re.escape(tie) + r"\)\);", text)
if not tie_cell:
    sys.exit(f"no tie cell on {tie}")

edits = [
    (macro.start(1) + din.start(1), macro.start(1) + din.end(1), ", ".join(bits) + " "),
    (cell.start(2), cell.end(2), body),
    (tie_cell.start(), tie_cell.end(),
     f"sky130_fd_sc_hd__conb_1 {tie_cell.group(1)} (.HI(spare_write_high),\n    .LO({tie}));"),
]
for start, end, replacement in sorted(edits, reverse=True):
    text = text[:start] + replacement + text[end:]
text = text.replace(cell.group(1), "wire spare_write_q;\n wire spare_write_high;\n " + cell.group(1), 1)
open(target, "w").write(text)
print(f"u_coef_share0_bank0 din0[0] now takes {original} through {spare}, clocked by {clock}")
