#!/usr/bin/env python3
# ---------------------------------------------------------------
# liberty_scaled_arc.py : one setup table of a view scaled
# ---------------------------------------------------------------
# expect: outside the tolerance
# Usage: liberty_scaled_arc.py VIEW OUTPUT

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# load_data[0]'s setup check against core_clk, rising data, 10% larger
pin = re.search(r'pin\("load_data\[0\]"\)\s*\{', text)
if not pin:
    sys.exit("liberty_scaled_arc: no pin load_data[0]")
setup = re.compile(r'timing_type : setup_rising;\s*rise_constraint\(\w+\) \{\s*values\(((?:"[^"]*",?\s*\\?\s*)+)\);', re.S)
match = setup.search(text, pin.end())
if not match:
    sys.exit("liberty_scaled_arc: no setup table on load_data[0]")
scaled = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", lambda number: f"{1.1 * float(number.group()):.5f}", match.group(1))
open(target, "w").write(text[:match.start(1)] + scaled + text[match.end(1):])
