#!/usr/bin/env python3
# ---------------------------------------------------------------
# clock_slew_no_worst_line.py : session report without its worst slew
# ---------------------------------------------------------------

# expect: no worst line
# Usage: clock_slew_no_worst_line.py SESSIONS OUTPUT_FOLDER [COUNT]
# COUNT is the number of session files expected, twelve by default (two
# revisions).

import shutil
import sys
from pathlib import Path

sessions, target = Path(sys.argv[1]), Path(sys.argv[2])
EXPECTED = int(sys.argv[3]) if len(sys.argv) > 3 else 12
SPOILED = "final_capture_fast.txt"

target.mkdir(parents=True, exist_ok=True)
copied = 0
for session in sorted(sessions.glob("*_*_*.txt")):
    shutil.copy(session, target / session.name)
    copied += 1
if copied != EXPECTED:
    sys.exit(f"{copied} session reports in {sessions}, expected {EXPECTED}")

path = target / SPOILED
lines = path.read_text().splitlines()
kept = [line for line in lines if not line.startswith("worst ")]
if len(kept) == len(lines):
    sys.exit(f"{path}: no worst line to remove")
path.write_text("\n".join(kept) + "\n")
