#!/bin/sh
# ---------------------------------------------------------------
# run_smoke.sh : top-level smoke test in both simulators
# ---------------------------------------------------------------

# Usage, from the project root: tests/unit/top/run_smoke.sh [+fault=1]
# FILES may name another file list. Each simulator runs the ring commands
# and the recombined check, then the share words go through the model.

BUILD=build/unit_top/smoke
KIT=$PDK_ROOT/sky130A/libs.ref
CELLS="$KIT/sky130_fd_sc_hd/verilog/primitives.v $KIT/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
SRAM=$KIT/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
FILES=${FILES:-rtl/files.f}
FAILED=0

mkdir -p $BUILD/verilator $BUILD/simulator

# ---------------------------------------------------------------
# Verdict of one run
# ---------------------------------------------------------------

verdict() {
    grep -v "Reading\|Writing\|warning:" $1/run.log
    if grep -q "WARNING: Writing and reading" $1/run.log; then
        echo "memory collision seen"
        FAILED=1
    fi
    grep -q "^1 passed, 0 failed" $1/run.log || FAILED=1
    python3 tests/unit/top/check_masking.py $1/dump.txt || FAILED=1
}

# ---------------------------------------------------------------
# Verilator
# ---------------------------------------------------------------

echo "=== Verilator"
if verilator --binary --timing -j 2 --threads 1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    --timescale 1ns/1ps --top-module tb_top_smoke \
    -DFUNCTIONAL -DUNIT_DELAY= \
    --Mdir $BUILD/verilator/obj -o tb_top_smoke \
    $CELLS $SRAM -f $FILES tests/unit/top/tb_top_smoke.sv > $BUILD/verilator/build.log 2>&1
then
    $BUILD/verilator/obj/tb_top_smoke +dump=$BUILD/verilator/dump.txt "$@" > $BUILD/verilator/run.log 2>&1
    verdict $BUILD/verilator
else
    tail -20 $BUILD/verilator/build.log
    FAILED=1
fi

# ---------------------------------------------------------------
# Event-driven simulator
# ---------------------------------------------------------------

echo "=== event-driven simulator"
: "${SIM_RUN:?the event-driven simulator command comes from make (tools/tools.mk)}"
$SIM_RUN --timescale 1ns/1ps --top tb_top_smoke \
    -DFUNCTIONAL -DUNIT_DELAY= -v $KIT/sky130_fd_sc_hd/verilog/primitives.v -v $KIT/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v -v $SRAM \
    -f $FILES tests/unit/top/tb_top_smoke.sv \
    +dump=$BUILD/simulator/dump.txt "$@" > $BUILD/simulator/run.log 2>&1
verdict $BUILD/simulator

if [ $FAILED -ne 0 ]; then
    echo "smoke test: FAILED"
    exit 1
fi
echo "smoke test: passed"
