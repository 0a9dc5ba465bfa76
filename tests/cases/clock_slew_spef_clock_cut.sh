#!/bin/sh
# ---------------------------------------------------------------
# clock_slew_spef_clock_cut.sh : parasitics without the clock nets
# ---------------------------------------------------------------

# expect: clock network drivers without parasitics
# Usage: PYTHON=INTERPRETER clock_slew_spef_clock_cut.sh SPEF OUTPUT

# The clock tree figures' case writes the same spoiled parasitics.
set -e
exec "${PYTHON:-python3}" "$(dirname "$0")/clock_tree_spef_clock_cut.py" "$1" "$2"
