#!/bin/sh
# ---------------------------------------------------------------
# run_bench.sh : build the testbench and run every bench case
# ---------------------------------------------------------------
#
# Usage: tb/run_bench.sh [period_ns] [case ...]
# A case is one line of CASES below, with spaces between its plusargs.
# BENCH_SIZE=2 builds irsina_ntt_b2 from rtl/files_b2.f with IRSINA_NTT_B2
# defined; the default size is 4, the tile irsina_ntt from rtl/files.f.
# The build and the logs go to build/bench, or build/bench_b2 at size 2
# (BENCH_DIR overrides either).
# BENCH_TILE=tests/cases/tb_fault_tile.sv runs the bench on a behavioural
# stand-in tile, and a case with +fault=NAME plants one of its faults
# (tests/fault_tile/run_fault_tile.sh lists them). BENCH_DEFINES adds
# defines to the build.
# BENCH_LIST=FILE takes the tile's sources from another file list, such as
# the speed grade's rtl_f80/files.f.
# BENCH_PATCH=FILE runs the bench on a copy of the RTL with FILE applied by
# patch -p0. With BENCH_EXPECT=TEXT a case passes only if it fails and its
# log holds TEXT.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
size=${BENCH_SIZE:-4}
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
# Size
# ---------------------------------------------------------------
case $size in
    4)
        list=rtl/files.f
        defines=""
        out=${BENCH_DIR:-$root/build/bench}
        ;;
    2)
        list=rtl/files_b2.f
        defines="-DIRSINA_NTT_B2"
        out=${BENCH_DIR:-$root/build/bench_b2}
        ;;
    *)
        echo "BENCH_SIZE must be 4 or 2, not $size"
        exit 1
        ;;
esac

# ---------------------------------------------------------------
# Build
# ---------------------------------------------------------------
mkdir -p "$out"
cd "$root" || exit 1
list=${BENCH_LIST:-$list}
if [ ! -f "$list" ]; then
    echo "bench build failed: no file list $list"
    exit 1
fi
sources=$(sed -e 's/#.*//' -e 's|//.*||' "$list")
for name in ${BENCH_DEFINES:-}; do
    defines="$defines -D$name"
done

# The bank write check is bound to the SRAM macros from a file of its own.
check_source=tb/bank_write_check.sv
if [ -n "${BENCH_TILE:-}" ]; then
    sources=$BENCH_TILE
    # A stand-in tile without the SRAM macro has nothing for the bank write check to watch.
    if ! grep -q sky130_sram_1kbyte_1rw1r_32x256_8 "$BENCH_TILE"; then
        check_source=""
    fi
fi

if [ -n "$check_source" ]; then
    defines="$defines -DBANK_WRITE_CHECK"
fi

# So is the macro clock check, which writes its summary beside each case's log.
clock_summary=""
if [ -n "$check_source" ]; then
    if [ ! -f tb/macro_clock_check.sv ]; then
        echo "bench build failed: no tb/macro_clock_check.sv in $root"
        exit 1
    fi
    check_source="$check_source tb/macro_clock_check.sv"
    clock_summary=yes
fi

# At size 2 the bank enables are counted too, from the macros' pins.
if [ -n "$check_source" ] && [ "$size" = 2 ]; then
    check_source="$check_source tb/bank_enable_check.sv"
fi

if [ -n "${BENCH_PATCH:-}" ]; then
    variant=$out/variant
    rm -rf "$variant"
    for source in $sources; do
        mkdir -p "$variant/$(dirname "$source")"
        cp "$source" "$variant/$source"
    done
    if ! patch -s -p0 -d "$variant" -i "$root/$BENCH_PATCH" > "$out/patch.log" 2>&1; then
        cat "$out/patch.log"
        echo "bench build failed: $BENCH_PATCH does not apply to $list"
        exit 1
    fi
    sources=$(for source in $sources; do echo "$variant/$source"; done)
fi

# The build is redone when a source is newer or the command line changed.
# The kit's cell models need FUNCTIONAL and an empty UNIT_DELAY to build without timing.
command="verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style
    --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= $defines
    -j $threads --top-module irsina_ntt_tb
    --Mdir $out/obj -o irsina_ntt_tb
    $sources $sram $cells/primitives.v $cells/sky130_fd_sc_hd.v
    tb/irsina_ntt_tb.sv $check_source"
stale=yes
if [ -x "$out/obj/irsina_ntt_tb" ] && [ -z "${BENCH_PATCH:-}" ] \
    && [ "$command" = "$(cat "$out/command" 2>/dev/null)" ] \
    && [ -z "$(find $sources tb/irsina_ntt_tb.sv $check_source "$list" -newer "$out/obj/irsina_ntt_tb" | head -1)" ]; then
    stale=no
fi
built=0
if [ "$stale" = yes ]; then
    rm -f "$out/command"
    # shellcheck disable=SC2086
    $command > "$out/build.log" 2>&1 || built=$?
    [ "$built" -eq 0 ] && echo "$command" > "$out/command"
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

rm -f "$out/failed"
start_all=$(date +%s.%N)
printf '%s\n' "$CASES" | while IFS= read -r plusargs; do
    [ -z "$plusargs" ] && continue
    name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
    log="$out/$name.log"
    start=$(date +%s.%N)
    rm -f "$out/$name.macro_clocks"
    # shellcheck disable=SC2086
    "$out/obj/irsina_ntt_tb" +verilator+quiet $plusargs "+period_ns=$period" \
        ${clock_summary:+"+macro_clocks=$out/$name.macro_clocks"} > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(tail -1 "$log")
    first=$(grep -m1 -e 'BENCH FAIL' -e '%Error' "$log")
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        verdict=pass
    else
        verdict=fail
    fi
    if [ -n "${BENCH_EXPECT:-}" ]; then
        if [ "$verdict" = fail ] && grep -q -e "$BENCH_EXPECT" "$log"; then
            printf 'pass  %-28s %6.2f s  failed as expected: %s\n' "$name" "$seconds" \
                "$(grep -m1 -e "$BENCH_EXPECT" "$log")"
        else
            printf 'FAIL  %-28s %6.2f s  expected a failure with "%s", got %s\n' "$name" "$seconds" \
                "$BENCH_EXPECT" "${first:-$last}"
            echo 1 > "$out/failed"
        fi
    elif [ "$verdict" = pass ]; then
        printf 'pass  %-28s %6.2f s\n' "$name" "$seconds"
    else
        printf 'FAIL  %-28s %6.2f s  %s\n' "$name" "$seconds" "${first:-$last}"
        echo 1 > "$out/failed"
    fi
done
printf 'size %s: runs took %.2f s together\n' "$size" "$(echo "$(date +%s.%N) - $start_all" | bc)"

if [ -f "$out/failed" ]; then
    rm -f "$out/failed"
    exit 1
fi
exit 0
