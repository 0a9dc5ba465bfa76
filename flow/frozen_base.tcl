# ---------------------------------------------------------------
# frozen_base.tcl : grid, macros and clock root kept by the ECO
# ---------------------------------------------------------------

# One line a frozen object: every met4 strap box of the supply nets, every
# macro with its master, origin, orientation and status, and every cell on
# the clock ports' own nets. Sorted, so two records compare line by line.
proc frozen_record {block} {
    set lines {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                if {[[$box getTechLayer] getName] ne "met4"} {
                    continue
                }
                lappend lines [list strap met4 [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend lines [list macro [$inst getName] [[$inst getMaster] getName] {*}[$inst getOrigin] \
                               [$inst getOrient] [$inst getPlacementStatus]]
        }
    }
    foreach port {core_clk ring_clk} {
        foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
            set inst [$iterm getInst]
            lappend lines [list root $port [$inst getName] [[$inst getMaster] getName] {*}[$inst getOrigin] \
                               [$inst getOrient] [[$iterm getMTerm] getName]]
        }
    }
    return [lsort $lines]
}

# Stops with the first differences if the block's record is not the base's
proc compare_frozen {base_file block label} {
    set channel [open $base_file]
    set base [split [string trim [read $channel]] \n]
    close $channel
    set current [frozen_record $block]
    if {[llength $base] == 0} {
        error "$label: the base record $base_file is empty"
    }
    set missing [lmap line $base { if {$line in $current} continue; set line }]
    set extra   [lmap line $current { if {$line in $base} continue; set line }]
    set counts {}
    foreach kind {strap macro root} {
        lappend counts "$kind [llength [lsearch -all -index 0 $base $kind]]"
    }
    if {[llength $missing] || [llength $extra]} {
        foreach line [lrange $missing 0 9] { puts "$label: base only:    $line" }
        foreach line [lrange $extra 0 9]   { puts "$label: changed to:   $line" }
        error [format "%s: %d frozen objects of the base differ (grid straps, macros or clock root)" \
                   $label [llength $missing]]
    }
    puts "$label: grid straps, macros and clock root as in the base ([join $counts {, }])"
}
