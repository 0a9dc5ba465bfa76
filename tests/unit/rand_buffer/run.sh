#!/usr/bin/env bash
# ---------------------------------------------------------------
# run.sh : randomness buffer unit bench and its planted faults
# ---------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_rand_buffer}
threads=${THREADS:-2}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# ---------------------------------------------------------------
# Build and run one variant
# ---------------------------------------------------------------

# run_variant NAME SOURCE FOLDER runs a copy of the buffer in FOLDER (rtl
# or rtl_lp) and returns 0 for a pass, 1 for a fail and 2 for no run.
run_variant() {
    local name=$1
    local source=$2
    local copy=$3
    local folder=$build/$name
    local files=()
    local define=""

    if [ ! -f "$source" ]; then
        echo "$name: $source is missing"
        return 2
    fi
    if [ "$copy" = "rtl_lp" ]; then
        define="-DLOW_POWER"
        files=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$root/rtl/clock_gate.v")
    fi
    files+=("$source")

    rm -rf "$folder"
    mkdir -p "$folder"
    if ! verilator --binary --timing -j "$threads" --build-jobs "$threads" \
            -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
            --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= $define \
            --top-module tb_rand_buffer -Mdir "$folder" \
            "${files[@]}" "$root/tests/unit/rand_buffer/tb_rand_buffer.sv" \
            > "$folder/build.log" 2>&1; then
        echo "$name: build failed, see $folder/build.log"
        return 2
    fi
    (cd "$folder" && timeout 300 ./Vtb_rand_buffer > sim.log 2>&1)
    local status=$?
    grep -E '^(FAIL|rand_buffer bench)' "$folder/sim.log" | sed "s/^/$name: /"

    # A run without its summary line is no result either way
    if ! grep -q '^rand_buffer bench: [0-9]* passed, [0-9]* failed$' "$folder/sim.log"; then
        echo "$name: no summary line (exit status $status), see $folder/sim.log"
        return 2
    fi
    if [ $status -eq 0 ] && grep -q '^rand_buffer bench: [0-9]* passed, 0 failed$' "$folder/sim.log"; then
        return 0
    fi
    if grep -q '^FAIL' "$folder/sim.log"; then
        return 1
    fi
    return 2
}

# ---------------------------------------------------------------
# Both copies, then each fault must be caught
# ---------------------------------------------------------------

passed=0
failed=0

for target in rtl/rand_buffer.v rtl_lp/rand_buffer.v; do
    name=$(dirname "$target")
    run_variant "$name" "$root/$target" "$name"
    if [ $? -eq 0 ]; then
        passed=$((passed + 1))
        echo "$name: pass"
    else
        failed=$((failed + 1))
        echo "$name: FAIL"
    fi
done

# Each tests/cases/rand_ready_*.patch spoils a copy of one buffer
for case_file in "$root"/tests/cases/rand_ready_*.patch; do
    name=$(basename "$case_file" .patch)
    target=$(sed -n 's|^+++ b/\(rtl[a-z_]*/rand_buffer\.v\)$|\1|p' "$case_file")
    if [ -z "$target" ]; then
        failed=$((failed + 1))
        echo "$name: names no randomness buffer"
        continue
    fi
    mkdir -p "$build/cases/$name"
    cp "$root/$target" "$build/cases/$name/rand_buffer.v"
    if ! patch -s "$build/cases/$name/rand_buffer.v" < "$case_file"; then
        failed=$((failed + 1))
        echo "$name: the patch does not apply"
        continue
    fi
    run_variant "$name" "$build/cases/$name/rand_buffer.v" "$(dirname "$target")"
    if [ $? -eq 1 ]; then
        passed=$((passed + 1))
        echo "$name: caught"
    else
        failed=$((failed + 1))
        echo "$name: NOT CAUGHT"
    fi
done

# Two copies and at least one fault for each
echo "rand_buffer unit: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -ge 4 ]
