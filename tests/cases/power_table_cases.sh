#!/bin/sh
# ---------------------------------------------------------------
# power_table_cases.sh : bad power folders the power table refuses
# ---------------------------------------------------------------
# Usage: power_table_cases.sh GOOD_FOLDER REVISION WORK_FOLDER
set -eu
good=$(cd "$1" && pwd)
revision=$2
work=$3
table="python3 scripts/power_table.py"
rm -rf "$work"
mkdir -p "$work"
status=0

# Copy of the good folder by links, the power table left to the case
folder() {
    mkdir -p "$work/$1/power"
    for item in report.json activity layout; do ln -s "$good/$item" "$work/$1/$item"; done
    for item in "$good"/power/*; do
        case $(basename "$item") in instances.tsv|unannotated.txt) ;; *) ln -s "$item" "$work/$1/power/" ;; esac
    done
    ln -s "$good/power/unannotated.txt" "$work/$1/power/unannotated.txt"
}

# Must fail with the given text on its FAIL line
expect() {
    name=$1
    text=$2
    shift 2
    if $table "$@" --out "$work/$name.rst" > "$work/$name.log" 2>&1; then
        echo "case $name: passed, and should have failed"
        status=1
    elif grep -q "^FAIL .*$text" "$work/$name.log"; then
        echo "case $name: failed as expected: $(grep '^FAIL' "$work/$name.log")"
    else
        echo "case $name: failed without '$text':"
        cat "$work/$name.log"
        status=1
    fi
}

# A line cut short
folder cut_line
awk -F'\t' 'NR == 5000 { print $1 "\t" $2 "\t" $3; next } { print }' "$good/power/instances.tsv" \
    > "$work/cut_line/power/instances.tsv"
expect cut_line "fields, not 6" --revision "$revision" "$work/cut_line"

# The table cut off inside its last line
folder cut_end
size=$(wc -c < "$good/power/instances.tsv")
head -c $((size - 12)) "$good/power/instances.tsv" > "$work/cut_end/power/instances.tsv"
expect cut_end "the last line has no end" --revision "$revision" "$work/cut_end"

# One instance missing
folder dropped_line
awk 'NR != 200000' "$good/power/instances.tsv" > "$work/dropped_line/power/instances.tsv"
expect dropped_line "instances.tsv holds" --revision "$revision" "$work/dropped_line"

# No table
folder no_table
expect no_table "instances.tsv: No such file" --revision "$revision" "$work/no_table"

# One macro's power raised by 1 mW, so the units no longer sum to the sign-off's figure
folder raised_macro
awk -F'\t' -v OFS='\t' '$2 ~ /sram/ && !done { $3 += 1e-3; $6 += 1e-3; done = 1 } { print }' \
    "$good/power/instances.tsv" > "$work/raised_macro/power/instances.tsv"
expect raised_macro "is not the sign-off's" --revision "$revision" "$work/raised_macro"

# Macro clock pins without activity
folder unannotated_clock
ln -s "$good/power/instances.tsv" "$work/unannotated_clock/power/instances.tsv"
rm "$work/unannotated_clock/power/unannotated.txt"
awk -F'\t' '$2 ~ /sram/ { print $1 "/clk0"; print $1 "/clk1" }' "$good/power/instances.tsv" \
    > "$work/unannotated_clock/power/unannotated.txt"
expect unannotated_clock "20 clock pins" --revision "$revision" "$work/unannotated_clock"

# Two percent of the pins without activity
folder unannotated_many
ln -s "$good/power/instances.tsv" "$work/unannotated_many/power/instances.tsv"
rm "$work/unannotated_many/power/unannotated.txt"
pins=$(sed -n 's/^PINS //p' "$good/power/power.log")
awk -F'\t' -v count=$((pins / 50 + 1)) 'NR > 1 && $2 !~ /fill|tap|decap|diode/ && shown < count { print $1 "/A"; shown++ }' \
    "$good/power/instances.tsv" > "$work/unannotated_many/power/unannotated.txt"
expect unannotated_many "pins unannotated" --revision "$revision" "$work/unannotated_many"

# The good folder given under another revision's name
expect wrong_revision "the run is of $revision, not irsina_ntt_lp" --revision irsina_ntt_lp "$good"

# The good folder itself must pass
if $table --revision "$revision" "$good" --out "$work/good.rst" > "$work/good.log" 2>&1; then
    echo "good folder: passed"
else
    echo "good folder: failed"
    cat "$work/good.log"
    status=1
fi
exit $status
