#!/usr/bin/env python3
# ---------------------------------------------------------------
# clock_tree_missing_section.py : session output without hold skew
# ---------------------------------------------------------------

# expect: no hold skew between core_clk registers
# Usage: clock_tree_missing_section.py SESSIONS OUTPUT_FOLDER [COUNT [SPOILED]]
# COUNT is the number of session files expected, twelve by default (two
# revisions), and SPOILED the one to spoil.

import shutil
import sys
from pathlib import Path

sessions, target = Path(sys.argv[1]), Path(sys.argv[2])
EXPECTED = int(sys.argv[3]) if len(sys.argv) > 3 else 12
SPOILED = sys.argv[4] if len(sys.argv) > 4 else "eco_shift_fast.txt"

target.mkdir(parents=True, exist_ok=True)
copied = 0
for session in sorted(sessions.glob("*_*_*.txt")):
    shutil.copy(session, target / session.name)
    copied += 1
if copied != EXPECTED:
    sys.exit(f"{copied} session outputs in {sessions}, expected {EXPECTED}")

path = target / SPOILED
lines = path.read_text().splitlines()
kept = [line for line in lines if not line.startswith("skew hold core_clk core_clk registers")]
if len(kept) == len(lines):
    sys.exit(f"{path}: no hold skew lines to remove")
path.write_text("\n".join(kept) + "\n")
