#!/bin/sh
# ---------------------------------------------------------------
# run_bench.sh : build the testbench and run every bench case
# ---------------------------------------------------------------
#
# Usage: tb/run_bench.sh [period_ns] [case ...]
# A case is one line of CASES below, with spaces between its plusargs.
# The build and the logs go to build/bench (BENCH_DIR overrides it).
# BENCH_TILE=tests/cases/tb_fault_tile.sv BENCH_DEFINES=F_R7 runs the bench on a
# stand-in tile with one planted fault, which the matching case must fail.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${BENCH_DIR:-$root/build/bench}
period=${1:-13.889}
[ $# -gt 0 ] && shift
threads=4
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

CASES='+test=transform
+test=workload
+test=stalls +seed=1
+test=stalls +seed=2
+test=ring
+test=core_reset
+test=ring_reset
+test=resets_together
+test=load_range'

# ---------------------------------------------------------------
# Build
# ---------------------------------------------------------------
mkdir -p "$out"
cd "$root" || exit 1
sources=$(sed -e 's/#.*//' rtl/files.f)
defines=""
for name in ${BENCH_DEFINES:-}; do
    defines="$defines -D$name"
done

# The kit's cell models need FUNCTIONAL and an empty UNIT_DELAY to build without timing.
stale=yes
if [ -x "$out/obj/irsina_ntt_tb" ] && [ -z "$(find rtl tb -newer "$out/obj/irsina_ntt_tb" -name '*.*v' | head -1)" ]; then
    stale=no
fi
if [ -n "${BENCH_TILE:-}" ]; then
    sources=$BENCH_TILE
    stale=yes
fi
built=0
if [ "$stale" = yes ]; then
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= $defines \
        -j "$threads" --top-module irsina_ntt_tb \
        --Mdir "$out/obj" -o irsina_ntt_tb \
        $sources "$sram" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
        tb/irsina_ntt_tb.sv > "$out/build.log" 2>&1 || built=$?
fi
if [ "$built" -ne 0 ] || [ ! -x "$out/obj/irsina_ntt_tb" ]; then
    tail -30 "$out/build.log"
    echo "bench build failed"
    exit 1
fi

# ---------------------------------------------------------------
# Runs
# ---------------------------------------------------------------
if [ $# -gt 0 ]; then
    CASES=$(printf '%s\n' "$@")
fi

failed=0
printf '%s\n' "$CASES" | while IFS= read -r plusargs; do
    [ -z "$plusargs" ] && continue
    name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
    log="$out/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$out/obj/irsina_ntt_tb" +verilator+quiet $plusargs "+period_ns=$period" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(tail -1 "$log")
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        printf 'pass  %-28s %6.2f s\n' "$name" "$seconds"
    else
        printf 'FAIL  %-28s %6.2f s  %s\n' "$name" "$seconds" "$(grep -m1 'BENCH FAIL' "$log")"
        echo 1 > "$out/failed"
    fi
done

if [ -f "$out/failed" ]; then
    rm -f "$out/failed"
    exit 1
fi
exit 0
