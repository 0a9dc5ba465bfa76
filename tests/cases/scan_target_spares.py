#!/usr/bin/env python3
# ---------------------------------------------------------------
# scan_target_spares.py : spare flops wrongly on or off the chains
# ---------------------------------------------------------------

# Usage: scan_target_spares.py CASE NETLIST CHAIN_LIST SPARE OUTPUT_NETLIST OUTPUT_CHAIN_LIST
#
#   off_chain  the spare takes the D, CLK and RESET_B nets of the first flop
#              of chain 6 with a reset and drives a net of its own, and stays
#              off the chains
#   stitched   the unused spare is stitched in front of the second flop of
#              chain 6 and listed there
#   listed     the unused spare is listed in front of the second flop of
#              chain 6, and the netlist is left as it is

import re
import sys

case, netlist, chain_list, spare, netlist_out, chains_out = sys.argv[1:7]
CHAIN = "6"
text = open(netlist).read()
lines = open(chain_list).read().splitlines()


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def instance(name):
    match = re.search(r"(sky130_fd_sc_hd__\w+)\s+" + re.escape(escaped(name)) + r"\s*\((.*?)\);", text, re.DOTALL)
    if not match:
        sys.exit(f"no cell {name}")
    return match


def pin_net(match, pin):
    found = re.search(r"\." + pin + r"\((.*?)\)", match.group(2), re.DOTALL)
    if not found:
        sys.exit(f"no pin {pin} on {match.group(0).split()[1]}")
    return found.group(1).strip()


def with_pins(match, nets):
    body = match.group(2)
    for pin, net in nets.items():
        body, count = re.subn(r"\." + pin + r"\((.*?)\)", lambda _: f".{pin}({net} )", body, count=1, flags=re.DOTALL)
        if not count:
            body = body.rstrip() + f",\n    .{pin}({net} )"
    return match.group(0)[:match.start(2) - match.start()] + body + ");"


def declare(net):
    global text
    match = instance(spare)
    text = text[:match.start()] + f"wire {net};\n " + text[match.start():]


index = next((number for number, line in enumerate(lines) if line.split()[:1] == [CHAIN]), None)
if index is None:
    sys.exit(f"no chain {CHAIN}")
chain, kind, length, *flops = lines[index].split()

cell = instance(spare)
if not cell.group(1).startswith("sky130_fd_sc_hd__sdf"):
    sys.exit(f"{spare} is a {cell.group(1)}, not a scan flop")
tie = pin_net(cell, "CLK")
if not tie.endswith("_low") or any(pin_net(cell, pin) != tie for pin in ("D", "SCD", "SCE", "RESET_B")):
    sys.exit(f"{spare} is not an unused spare")

if case == "off_chain":
    # A chain may start on a flop without a reset, which the spare's reset
    # pin could not copy
    source = next((flop for flop in flops if re.search(r"\.RESET_B\(", instance(flop).group(2))), None)
    if source is None:
        sys.exit(f"no flop with a reset on chain {CHAIN}")
    first = instance(source)
    nets = {pin: pin_net(first, pin) for pin in ("D", "CLK", "RESET_B")}
    text = text[:cell.start()] + with_pins(cell, {**nets, "Q": "spare_used_q"}) + text[cell.end():]
    declare("spare_used_q")
    print(f"{spare} takes D, CLK and RESET_B of {source} and stays off the chains")
elif case == "stitched":
    second = instance(flops[1])
    scan_data, scan_enable = pin_net(second, "SCD"), pin_net(second, "SCE")
    edits = [(cell, with_pins(cell, {"SCD": scan_data, "SCE": scan_enable, "Q": "spare_chain_q"})),
             (second, with_pins(second, {"SCD": "spare_chain_q"}))]
    for match, replacement in sorted(edits, key=lambda edit: edit[0].start(), reverse=True):
        text = text[:match.start()] + replacement + text[match.end():]
    declare("spare_chain_q")
    flops.insert(1, spare)
    print(f"{spare} stitched in front of {flops[2]} on chain {CHAIN}, its D, CLK and RESET_B on {tie}")
elif case == "listed":
    flops.insert(1, spare)
    print(f"{spare} listed in front of {flops[2]} on chain {CHAIN}")
else:
    sys.exit(f"unknown case {case}")

lines[index] = " ".join([chain, kind, str(len(flops))] + flops)
open(netlist_out, "w").write(text)
open(chains_out, "w").write("\n".join(lines) + "\n")
