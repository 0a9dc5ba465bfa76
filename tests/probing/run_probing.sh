#!/bin/sh
# ---------------------------------------------------------------
# run_probing.sh : probing runs of the converter and the butterfly
# ---------------------------------------------------------------

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
CASES=$ROOT/tests/cases
LOGS=$ROOT/build/unit_converter/probing
FILES=

# Options: --files LIST (file list of the RTL), --work DIR
while [ $# -gt 0 ]; do
    case $1 in
        --files) FILES=$2; shift 2 ;;
        --work)  LOGS=$2; shift 2 ;;
        *)       echo "run_probing.sh: unknown option $1"; exit 2 ;;
    esac
done

PROBE="python3 $ROOT/tests/probing/probe.py --work $LOGS ${FILES:+--files $FILES}"
passed=0
failed=0
count=0
mkdir -p "$LOGS"

check() {
    count=$((count + 1))
    if $PROBE "$@" > "$LOGS/run_$count.log" 2>&1; then
        echo "pass: $*"
        passed=$((passed + 1))
    else
        echo "fail: $* (log $LOGS/run_$count.log)"
        failed=$((failed + 1))
    fi
}

# Designs: no leak
check dom_converter
check butterfly
check butterfly_inverse

# Bad cases: each must be flagged by the test named
check dom_converter --variant "$CASES/dom_no_remask.patch" --expect-leak plain
check dom_converter --variant "$CASES/dom_majority_carry.patch" --expect-leak glitch
check dom_converter --variant "$CASES/dom_joined_toggle.patch" --expect-leak structure --samples 4096

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
