#!/usr/bin/env python3
# ---------------------------------------------------------------
# clock_tree_no_span.py : session output without the core_clk span
# ---------------------------------------------------------------

# expect: no span line for core_clk
# Usage: clock_tree_no_span.py SESSIONS OUTPUT_FOLDER [COUNT]
# COUNT is the number of session files expected, twelve by default (two
# revisions).

import shutil
import sys
from pathlib import Path

sessions, target = Path(sys.argv[1]), Path(sys.argv[2])
EXPECTED = int(sys.argv[3]) if len(sys.argv) > 3 else 12
SPOILED = "final_func_slow.txt"

target.mkdir(parents=True, exist_ok=True)
copied = 0
for session in sorted(sessions.glob("*_*_*.txt")):
    shutil.copy(session, target / session.name)
    copied += 1
if copied != EXPECTED:
    sys.exit(f"{copied} session outputs in {sessions}, expected {EXPECTED}")

path = target / SPOILED
lines = path.read_text().splitlines()
kept = [line for line in lines if not line.startswith("span core_clk ")]
if len(kept) != len(lines) - 1:
    sys.exit(f"{path}: {len(lines) - len(kept)} core_clk span lines, expected 1")
path.write_text("\n".join(kept) + "\n")
