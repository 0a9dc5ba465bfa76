#!/bin/sh
# ---------------------------------------------------------------
# clock_slew_spef_missing.sh : parasitics file that was never written
# ---------------------------------------------------------------

# expect: missing or empty file
# Usage: clock_slew_spef_missing.sh OUTPUT

set -e
rm -f "$1"
