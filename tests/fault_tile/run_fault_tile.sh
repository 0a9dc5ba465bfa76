#!/bin/sh
# ---------------------------------------------------------------
# run_fault_tile.sh : top-level bench on the stand-in tile
# ---------------------------------------------------------------

# The clean stand-in must pass every case of the bench, and each planted
# fault must fail the case listed beside it with the text given. The size
# is BENCH_SIZE's, and the build and logs go to FAULT_TILE_DIR.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
out=${FAULT_TILE_DIR:-build/fault_tile}
tile=tests/cases/tb_fault_tile.sv
passed=0
failed=0

# Clean tile
if BENCH_DIR=$out BENCH_TILE=$tile tb/run_bench.sh "${BENCH_PERIOD:-13.889}"; then
    passed=$((passed + 1))
else
    echo "fault tile: the clean stand-in failed the bench"
    failed=$((failed + 1))
fi

# Planted faults: fault, case, text of the expected failure
while read -r fault run text; do
    if BENCH_DIR=$out BENCH_TILE=$tile BENCH_EXPECT="$text" tb/run_bench.sh "${BENCH_PERIOD:-13.889}" "+$run +fault=$fault"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done <<'RUNS'
queue_kept          test=core_reset      STATUS queue [1-9], expected 0
abort_unreported    test=core_reset      STATUS aborted flag 0, expected 1
idle_abort          test=core_reset      STATUS aborted flag 1, expected 0
reset_busy_result   test=core_reset      answered 02 (core reset seen for
count_kept          test=core_reset      after a core reset, with no transform finished since
twiddle_lost        test=core_reset      coefficient 0: b0
ring_idle           test=ring_reset      cut or dropped by the ring reset was forwarded
status_refused      test=ring            STATUS refused flag 1, expected 0
sticky_kept         test=ring            STATUS refused flag 1, expected 0
queue_third         test=ring            accepted while two commands were held
slow_start          test=workload        cycles after the previous one, above
load_extra_beat     test=transform       load_ready still high after the last beat
count_sixteen       test=transform       STATUS count 16 after a core reset
unrefreshed_outputs test=transform       expected .* from the load shares and randomness
store_overwrite     test=stalls          expected .* from the load shares and randomness
short_barrier       test=stalls          for an unstalled transform, expected
load_unreduced      test=load_range      expected .* from the load shares and randomness
store_beat_reused   test=load_range      expected .* from the load shares and randomness
RUNS

echo "bench-fault-tile: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
