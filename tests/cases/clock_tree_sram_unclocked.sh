#!/bin/sh
# ---------------------------------------------------------------
# clock_tree_sram_unclocked.sh : SRAM clock pins cut off the tree
# ---------------------------------------------------------------

# expect: core_clk has no sram sinks
# Usage: PNR=LAYOUT_COMMAND clock_tree_sram_unclocked.sh DATABASE OUTPUT

set -e
database=$1
output=$2
script=$output.tcl

cat > "$script" <<TCL
read_db $database
set cut 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[\$inst getMaster] isBlock]} {
        continue
    }
    foreach name {clk0 clk1} {
        set iterm [\$inst findITerm \$name]
        if {\$iterm ne "NULL" && [\$iterm getNet] ne "NULL"} {
            \$iterm disconnect
            incr cut
        }
    }
}
puts "SRAM clock pins disconnected: \$cut"
if {\$cut == 0} {
    exit 1
}
write_db $output
TCL

$PNR -exit "$script"
