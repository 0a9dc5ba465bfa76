#!/bin/sh
# ---------------------------------------------------------------
# clock_tree_spef_empty.sh : an empty parasitics file
# ---------------------------------------------------------------

# expect: missing or empty file
# Usage: clock_tree_spef_empty.sh OUTPUT

set -e
: > "$1"
