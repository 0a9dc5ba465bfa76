#!/usr/bin/env python3
# ---------------------------------------------------------------
# handoff_sdc_period.py : written SDC at another core_clk period
# ---------------------------------------------------------------
# expect: core_clk period
# Usage: handoff_sdc_period.py SDC OUTPUT
#
# The base views of one level written at another level's period: 13.889 ns
# where the view has any other, else the speed grade's 12.5 ns.

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
pattern = re.compile(r"^(create_clock -name core_clk -period )([0-9.]+)(.*)$")
lines = source.read_text().splitlines()
changed = 0
for index, line in enumerate(lines):
    match = pattern.match(line)
    if not match:
        continue
    period = float(match.group(2))
    other = 13.889 if abs(period - 13.889) > 1e-3 else 12.5
    waveform = re.sub(r"-waveform \{[^}]*\}", f"-waveform {{0.000000 {other / 2:.6f}}}", match.group(3))
    lines[index] = f"{match.group(1)}{other:.6f}{waveform}"
    changed += 1
if changed != 1:
    sys.exit(f"handoff_sdc_period: {changed} core_clk clocks in {source}, expected 1")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text("\n".join(lines) + "\n")
