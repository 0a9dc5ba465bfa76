#!/usr/bin/env bash
# ---------------------------------------------------------------
# timing.sh : unit synthesis and timing check of the controller
# ---------------------------------------------------------------

set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
export ROOT=$root
export BUILD_DIR=${BUILD_DIR:-$root/build/unit_control/timing}
export LIBERTY=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

mkdir -p "$BUILD_DIR"
yosys -q -c "$root/tests/unit/controller/synth.tcl" > "$BUILD_DIR/synth.log" 2>&1
sta -no_init -exit "$root/tests/unit/controller/timing.tcl" > "$BUILD_DIR/timing.rpt" 2>&1

grep -E ' cells$|Chip area' "$BUILD_DIR/cells.rpt" | tail -n 2
grep -E '^(wns|tns|worst slack)' "$BUILD_DIR/timing.rpt"

# Negative setup or hold slack fails the check
awk '/^worst slack/ { if ($NF + 0 < 0) bad = 1 } END { exit bad }' "$BUILD_DIR/timing.rpt"
