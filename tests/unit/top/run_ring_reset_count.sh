#!/bin/sh
# ---------------------------------------------------------------
# run_ring_reset_count.sh : the STATUS count across ring resets
# ---------------------------------------------------------------
#
# Usage, from the project root: tests/unit/top/run_ring_reset_count.sh [period_ns]
# FILES names the level's file list (rtl/files.f by default) and OUT the
# build folder. With PATCH=FILE the bench runs on a copy of the level's
# sources with FILE applied by patch -p0, and passes only if it fails with
# a log holding EXPECT. The event-driven simulator comes from make
# (SIM_RUN, tools/tools.mk).

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root" || exit 1
period=${1:-13.333}
files=${FILES:-rtl/files.f}
out=${OUT:-build/ring_reset_count}
kit=$PDK_ROOT/sky130A/libs.ref
cells=$kit/sky130_fd_sc_hd/verilog
sram=$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

: "${SIM_RUN:?the event-driven simulator command comes from make (tools/tools.mk)}"
if [ ! -f "$files" ]; then
    echo "ring reset count: FAILED, no file list $files"
    exit 1
fi
if [ -n "${PATCH:-}" ] && [ -z "${EXPECT:-}" ]; then
    echo "ring reset count: FAILED, PATCH without EXPECT"
    exit 1
fi

mkdir -p "$out"
sources=$(sed -e 's/#.*//' -e 's|//.*||' "$files")
if [ -n "${PATCH:-}" ]; then
    rm -rf "$out/variant"
    for source in $sources; do
        mkdir -p "$out/variant/$(dirname "$source")"
        cp "$source" "$out/variant/$source"
    done
    if ! patch -s -p0 -d "$out/variant" -i "$root/$PATCH" > "$out/patch.log" 2>&1; then
        cat "$out/patch.log"
        echo "ring reset count: FAILED, $PATCH does not apply to $files"
        exit 1
    fi
    sources=$(for source in $sources; do echo "$out/variant/$source"; done)
fi

log=$out/run.log
# shellcheck disable=SC2086
$SIM_RUN --cache "$out/cache" --timescale 1ns/1ps --top tb_ring_reset_count \
    -DFUNCTIONAL -DUNIT_DELAY= -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" -v "$sram" \
    $sources tests/unit/top/tb_ring_reset_count.sv +period_ns="$period" > "$log" 2> "$log.err"
status=$?
grep -v -E '^ *[0-9]+ (Reading|Writing) ' "$log" | grep -v "WARNING: Writing and reading" | tail -n 12

if [ $status -eq 0 ] && [ "$(tail -n 1 "$log")" = "1 passed, 0 failed" ]; then
    verdict=pass
else
    verdict=fail
fi

if [ -n "${PATCH:-}" ]; then
    if [ $verdict = fail ] && grep -q -e "$EXPECT" "$log"; then
        echo "ring reset count: $PATCH failed as expected: $(grep -m1 -e "$EXPECT" "$log")"
        exit 0
    fi
    echo "ring reset count: FAILED, $PATCH was expected to fail with \"$EXPECT\", got $verdict"
    exit 1
fi
if [ $verdict = pass ]; then
    echo "ring reset count: passed"
    exit 0
fi
[ -s "$log.err" ] && tail -n 20 "$log.err"
echo "ring reset count: FAILED (exit $status)"
exit 1
