#!/usr/bin/env python3
# ---------------------------------------------------------------
# ungate_registers.py : register gates turned back into load enables
# ---------------------------------------------------------------

"""Usage: ungate_registers.py SOURCE > OUTPUT

Each always block clocked by a clock_gate wrapper's output becomes a block
on the wrapper's own clock that loads under the wrapper's enable, so the
registers keep their values exactly as behind the gate, and the wrapper
goes. A unit with a GATED parameter takes its ungated branch.
Fails if the file holds no wrapper, or a gated clock with no always block.
"""

import re
import sys


def main():
    source = sys.argv[1]
    text = open(source).read()

    # A unit that chooses its gates by a GATED parameter takes its ungated
    # branch in every instance
    if re.search(r"\bif \(GATED\) begin", text):
        sys.stdout.write(re.sub(r"\bif \(GATED\) begin", "if (0) begin", text))
        print(f"ungate_registers: {source}: the ungated branch in every instance", file=sys.stderr)
        return

    gates = {}
    for match in re.finditer(r"clock_gate\s+\w+\s*\((.*?)\);", text, re.S):
        ports = dict(re.findall(r"\.(\w+)\s*\(([^()]*(?:\([^()]*\)[^()]*)*)\)", match.group(1)))
        if "gated_clk" not in ports or "enable" not in ports or "clk" not in ports:
            sys.exit(f"ungate_registers: {source}: a clock_gate without clk, enable or gated_clk")
        gates[ports["gated_clk"].strip()] = (ports["clk"].strip(), ports["enable"].strip())
    if not gates:
        sys.exit(f"ungate_registers: {source}: no clock_gate wrapper")

    found = set()

    def replace(match):
        clock = match.group(1).strip()
        if clock not in gates:
            return match.group(0)
        found.add(clock)
        source_clock, enable = gates[clock]
        return f"always @(posedge {source_clock}) if ({enable})"

    text = re.sub(r"always @\(posedge ([^)]+)\)", replace, text)
    text = re.sub(r"\n[ \t]*clock_gate\s+\w+\s*\(.*?\);\n", "\n", text, flags=re.S)
    missing = sorted(set(gates) - found)
    if missing:
        sys.exit(f"ungate_registers: {source}: no always block on {', '.join(missing)}")
    sys.stdout.write(text)
    print(f"ungate_registers: {source}: {len(found)} gated clocks turned into load enables", file=sys.stderr)


if __name__ == "__main__":
    main()
