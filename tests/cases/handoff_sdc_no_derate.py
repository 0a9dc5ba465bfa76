#!/usr/bin/env python3
# ---------------------------------------------------------------
# handoff_sdc_no_derate.py : written SDC without its late derate
# ---------------------------------------------------------------
# expect: slack differs
# Usage: handoff_sdc_no_derate.py SDC OUTPUT

import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines()
kept = [line for line in lines if not line.startswith("set_timing_derate -late")]
if len(kept) == len(lines):
    sys.exit("handoff_sdc_no_derate: no late derate found")
open(target, "w").write("\n".join(kept) + "\n")
