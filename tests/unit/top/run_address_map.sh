#!/bin/sh
# ---------------------------------------------------------------
# run_address_map.sh : group map check against the reference model
# ---------------------------------------------------------------

# Usage, from the project root: tests/unit/top/run_address_map.sh [+fault=1]
set -e

BUILD=build/unit_top/address_map

mkdir -p $BUILD
python3 tests/unit/top/address_map_vectors.py $BUILD/expected.hex

verilator --binary -j 2 --threads 1 -Wno-fatal -Wno-TIMESCALEMOD --timescale 1ns/1ps \
    --top-module tb_address_group_map --Mdir $BUILD/obj -o tb_address_group_map \
    rtl/address_group_map.v tests/unit/top/tb_address_group_map.sv > $BUILD/build.log 2>&1 \
    || { tail -20 $BUILD/build.log; exit 1; }

$BUILD/obj/tb_address_group_map +vectors=$BUILD/expected.hex "$@" | tee $BUILD/run.log
grep -q "^1 passed, 0 failed" $BUILD/run.log
