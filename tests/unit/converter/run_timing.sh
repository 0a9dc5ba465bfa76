#!/bin/sh
# ---------------------------------------------------------------
# run_timing.sh : converter stage timing with Yosys and OpenSTA
# ---------------------------------------------------------------

set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=$ROOT/build/unit_converter/timing
LIBERTY=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export ROOT BUILD LIBERTY

# abc stalls with a long TMPDIR or a dumb terminal
export TMPDIR=/tmp
export TERM=${TERM:-xterm}
[ "$TERM" = dumb ] && export TERM=xterm

rm -rf "$BUILD"
mkdir -p "$BUILD"

# Synthesis
yosys -q -l "$BUILD/synth.log" -c "$ROOT/tests/unit/converter/timing_synth.tcl"

# Static timing
sta -no_init -exit "$ROOT/tests/unit/converter/timing_sta.tcl" > "$BUILD/sta.log" 2>&1

# Summary
cells=$(awk '$NF == "cells" { print $1; exit }' "$BUILD/cells.txt")
stage=$(awk '$1 == "summary" && $2 == "stage_slack" { print $3 }' "$BUILD/sta.log")
setup=$(awk '/^worst slack max/ { print $4 }' "$BUILD/sta.log")
hold=$(awk '/^worst slack min/ { print $4 }' "$BUILD/sta.log")
PERIOD=${CLOCK_PERIOD:-13.333}
echo "cells $cells; worst setup slack: register to register $stage ns, with inputs $setup ns; worst hold slack $hold ns"
if [ -z "$stage" ] || [ -z "$setup" ] || [ -z "$cells" ]; then
    echo "FAIL: no timing result, see $BUILD/sta.log"
    exit 1
fi
if awk -v s="$setup" 'BEGIN { exit !(s < 0) }'; then
    echo "FAIL: a converter stage misses $PERIOD ns at ss_100C_1v60"
    exit 1
fi
echo "PASS: every converter stage fits $PERIOD ns at ss_100C_1v60"
