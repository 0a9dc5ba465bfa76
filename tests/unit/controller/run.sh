#!/usr/bin/env bash
# ---------------------------------------------------------------
# run.sh : controller unit bench and its planted faults
# ---------------------------------------------------------------

set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_control}
threads=${THREADS:-2}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog

sources=(
    rtl/controller.v
    rtl/ring_node.v
    rtl/command_request.v
    rtl/status_copy.v
    rtl/status_hold.v
    rtl/sequencer.v
    rtl/reset_sync.v
    rtl/clock_mux.v
    rtl/sync_2ff.v
)

# ---------------------------------------------------------------
# Build and run one variant
# ---------------------------------------------------------------

# run_variant NAME REPLACEMENT DEFINE: REPLACEMENT stands in for the rtl
# file of the module it defines; exit status 0 pass, 1 fail, 2 no run.
run_variant() {
    local name=$1
    local replacement=$2
    local define=$3
    local folder=$build/$name
    local files=()
    local module=""

    if [ -n "$replacement" ]; then
        module=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$replacement" | head -n 1)
    fi
    for file in "${sources[@]}"; do
        if [ -n "$module" ] && [ "$file" = "rtl/$module.v" ]; then
            files+=("$replacement")
        else
            files+=("$root/$file")
        fi
    done

    rm -rf "$folder"
    mkdir -p "$folder"
    if ! verilator --binary --timing -j "$threads" --build-jobs "$threads" \
            -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
            --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= $define \
            --top-module tb_controller -Mdir "$folder" \
            "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
            "${files[@]}" "$root/tests/unit/controller/tb_controller.sv" \
            > "$folder/build.log" 2>&1; then
        echo "$name: build failed, see $folder/build.log"
        return 2
    fi
    (cd "$folder" && ./Vtb_controller > sim.log 2>&1)
    local status=$?
    grep -E '^(FAIL|controller bench)' "$folder/sim.log" | sed "s/^/$name: /"
    if [ $status -eq 0 ] && grep -q ' 0 failed' "$folder/sim.log"; then
        return 0
    fi
    if grep -q '^FAIL' "$folder/sim.log"; then
        return 1
    fi
    return 2
}

# ---------------------------------------------------------------
# Clean bench, then each fault must be caught
# ---------------------------------------------------------------

passed=0
failed=0

run_variant clean "" ""
if [ $? -eq 0 ]; then
    passed=$((passed + 1))
    echo "clean: pass"
else
    failed=$((failed + 1))
    echo "clean: FAIL"
fi

run_variant planted_expectation "" "-DPLANT_FAULT"
if [ $? -eq 1 ]; then
    passed=$((passed + 1))
    echo "planted_expectation: caught"
else
    failed=$((failed + 1))
    echo "planted_expectation: NOT CAUGHT"
fi

# Each tests/cases/ctl_*.patch spoils a copy of one controller file
for case_file in "$root"/tests/cases/ctl_*.patch; do
    name=$(basename "$case_file" .patch)
    target=$(sed -n 's|^+++ b/\(rtl/[A-Za-z0-9_]*\.v\)$|\1|p' "$case_file")
    mkdir -p "$build/cases"
    cp "$root/$target" "$build/cases/$(basename "$target")"
    if ! patch -s "$build/cases/$(basename "$target")" < "$case_file"; then
        failed=$((failed + 1))
        echo "$name: the patch does not apply"
        continue
    fi
    run_variant "$name" "$build/cases/$(basename "$target")" ""
    if [ $? -eq 1 ]; then
        passed=$((passed + 1))
        echo "$name: caught"
    else
        failed=$((failed + 1))
        echo "$name: NOT CAUGHT"
    fi
done

echo "controller unit: $passed passed, $failed failed"
[ $failed -eq 0 ]
