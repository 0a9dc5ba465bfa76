# ---------------------------------------------------------------
# check_floorplan.tcl : floorplan, pin, chain and layer targets
# ---------------------------------------------------------------

# openroad -exit scripts/check_floorplan.tcl, with FLOORPLAN_DEF, PLACED_DEF,
# CHAIN_LIST and SYNCHRONIZER_LIST set. Exits 1 on any miss.

set flow_dir [file join [file dirname [info script]] .. flow]
source [file join $flow_dir settings.tcl]

# ---------------------------------------------------------------
# Targets of the specification
# ---------------------------------------------------------------

set target_utilization    0.45
set utilization_tolerance 0.01
set target_aspect         1.5
set aspect_tolerance      0.01
set least_channel         60.0
set top_signal_layer      met4
set chain_count           16
set gcell_pitch           6.9
set macro_top_offset      0.8

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc load_def {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
        return NULL
    }
    set db [odb::dbDatabase_create]
    odb::read_lef $db $::TECH_LEF
    odb::read_lef $db $::CELL_LEF
    odb::read_lef $db $::SRAM_LEF
    set chip [odb::read_def [$db getTech] $path]
    if {$chip eq "NULL"} {
        fail "cannot load $path"
        return NULL
    }
    return [$chip getBlock]
}

proc um {block value} {
    return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc box_width {box} {
    return [expr {[$box xMax] - [$box xMin]}]
}

proc box_height {box} {
    return [expr {[$box yMax] - [$box yMin]}]
}

proc plain_name {object} {
    return [string map {\\ "" / .} [$object getName]]
}

proc is_scan_flop {inst} {
    return [regexp {__s(df|edf)} [[$inst getMaster] getName]]
}

proc is_plain_flop {inst} {
    return [regexp {__(df|edf)} [[$inst getMaster] getName]]
}

# A spare tie net is driven by the LO output of a spare group's tie cell.
# An unused spare has every input on one and no output in use.
proc is_spare_tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "LO"
            && [string match ${::SPARE_PREFIX}* [[$iterm getInst] getName]]} {
            return 1
        }
    }
    return 0
}

proc is_unused_spare {inst} {
    if {![string match ${::SPARE_PREFIX}* [$inst getName]]} {
        return 0
    }
    set inputs 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {![is_spare_tie_net $net]} {
                return 0
            }
            incr inputs
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"
                  && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
            return 0
        }
    }
    return [expr {$inputs > 0}]
}

set floorplan [load_def $::env(FLOORPLAN_DEF)]
set placed    [load_def $::env(PLACED_DEF)]
if {$floorplan eq "NULL" || $placed eq "NULL"} {
    exit 1
}
set tech [[$placed getDataBase] getTech]

# ---------------------------------------------------------------
# Settings
# ---------------------------------------------------------------

proc layer_level {tech name} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        fail "settings: unknown layer $name"
        return 99
    }
    return [$layer getRoutingLevel]
}

set top_level [layer_level $tech $top_signal_layer]
foreach setting {SIGNAL_LAYERS CLOCK_LAYERS} {
    set range [split [set ::$setting] -]
    if {[layer_level $tech [lindex $range end]] > $top_level} {
        fail "settings: $setting [set ::$setting] reaches above $top_signal_layer"
    }
}
foreach setting {PIN_LAYER_VERTICAL PIN_LAYER_HORIZONTAL} {
    if {[layer_level $tech [set ::$setting]] > $top_level} {
        fail "settings: $setting [set ::$setting] is above $top_signal_layer"
    }
}
if {abs($::CORE_UTILIZATION - $target_utilization) > 1e-9} {
    fail "settings: CORE_UTILIZATION $::CORE_UTILIZATION, not $target_utilization"
}
if {abs($::CORE_ASPECT - $target_aspect) > 1e-9} {
    fail "settings: CORE_ASPECT $::CORE_ASPECT, not $target_aspect"
}
if {$::MIN_CHANNEL < $least_channel} {
    fail "settings: MIN_CHANNEL $::MIN_CHANNEL under $least_channel"
}

# ---------------------------------------------------------------
# Utilization and outline
# ---------------------------------------------------------------

# The floorplanner's count: netlist cells and macros, no taps or end caps
set core [$floorplan getCoreArea]
set core_area [expr {[um $floorplan [box_width $core]] * [um $floorplan [box_height $core]]}]
set used 0.0
foreach inst [$floorplan getInsts] {
    if {[$inst getSourceType] eq "DIST" || [[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} {
        continue
    }
    set box [$inst getBBox]
    set used [expr {$used + [um $floorplan [box_width $box]] * [um $floorplan [box_height $box]]}]
}
set utilization [expr {$used / $core_area}]
puts [format "utilization %.2f%% at the floorplan" [expr {100 * $utilization}]]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fail [format "utilization %.2f%%, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

set core [$placed getCoreArea]
set die  [$placed getDieArea]
set aspect [expr {double([box_width $core]) / [box_height $core]}]
puts [format "core %.2f x %.2f um, aspect %.4f" [um $placed [box_width $core]] [um $placed [box_height $core]] $aspect]
if {abs($aspect / $target_aspect - 1.0) > $aspect_tolerance} {
    fail [format "aspect %.4f, target %.1f" $aspect $target_aspect]
}

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------

set macro_plan {
    u_coef_share0_bank0 0 north
    u_coef_share0_bank1 1 north
    u_twiddle_a         2 north
    u_coef_share1_bank0 3 north
    u_coef_share1_bank1 4 north
    u_coef_share0_bank2 0 south
    u_coef_share0_bank3 1 south
    u_twiddle_b         2 south
    u_coef_share1_bank2 3 south
    u_coef_share1_bank3 4 south
}
set macro_boxes {}
set column_boxes {}
set row_boxes {}
foreach inst [$placed getInsts] {
    if {[[$inst getMaster] getName] ne $::SRAM_CELL} {
        continue
    }
    set name [plain_name $inst]
    set bank ""
    foreach {prefix plan_column plan_row} $macro_plan {
        if {[string first "$prefix." $name] == 0} {
            lassign [list $prefix $plan_column $plan_row] bank column row
        }
    }
    if {$bank eq ""} {
        fail "macro $name has no place in the plan"
        continue
    }
    set box [$inst getBBox]
    dict set macro_boxes $bank [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict lappend column_boxes $column [list [$box xMin] [$box xMax] $bank]
    dict lappend row_boxes $row [list [$box yMin] [$box yMax] $bank]
    set orient [expr {$row eq "north" ? "MX" : "R0"}]
    if {[$inst getOrient] ne $orient} {
        fail "macro $bank is [$inst getOrient], wants $orient in the $row row"
    }
    set top [um $placed [$box yMax]]
    set above [expr {fmod($top - $macro_top_offset, $gcell_pitch)}]
    if {min($above, $gcell_pitch - $above) > 0.005} {
        fail [format "macro %s top edge %.3f um is not %.1f um above a multiple of %.1f um" \
            $bank $top $macro_top_offset $gcell_pitch]
    }
}
if {[dict size $macro_boxes] != 10} {
    fail "[dict size $macro_boxes] of the 10 macros found"
}

set previous_right ""
foreach column {0 1 2 3 4} {
    if {![dict exists $column_boxes $column]} {
        fail "macro column $column is empty"
        continue
    }
    set lefts  [lsort -unique [lmap entry [dict get $column_boxes $column] {lindex $entry 0}]]
    set rights [lsort -unique [lmap entry [dict get $column_boxes $column] {lindex $entry 1}]]
    if {[llength $lefts] != 1} {
        fail "macro column $column is not aligned: [dict get $column_boxes $column]"
    }
    set left [lindex $lefts 0]
    if {$previous_right ne ""} {
        set channel [um $placed [expr {$left - $previous_right}]]
        if {$channel < $least_channel} {
            fail [format "channel west of column %d is %.2f um, under %.0f um" $column $channel $least_channel]
        }
    }
    set previous_right [lindex $rights end]
}
if {[dict exists $column_boxes 0] && [lindex [dict get $column_boxes 0] 0 0] != [$core xMin]} {
    fail "macro column 0 is not flush with the core's west edge"
}
if {[dict exists $column_boxes 4] && [lindex [dict get $column_boxes 4] 0 1] != [$core xMax]} {
    fail "macro column 4 is not flush with the core's east edge"
}
if {[dict exists $row_boxes north] && [dict exists $row_boxes south]} {
    set north_bottom [tcl::mathfunc::min {*}[lmap entry [dict get $row_boxes north] {lindex $entry 0}]]
    set south_top    [tcl::mathfunc::max {*}[lmap entry [dict get $row_boxes south] {lindex $entry 1}]]
    if {$north_bottom <= $south_top} {
        fail "north macro row does not stand above the south row"
    }
}

# ---------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------

# Soft blockages over every channel beside the macros, and no cell within
# the macros' halo
set blockages {}
foreach blockage [$placed getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set slack [expr {[$placed getDbUnitsPerMicron]}]
foreach row {north south} {
    foreach column {0 1 2 3} {
        set west_bank [lindex $macro_plan [expr {3 * ($column + ($row eq "north" ? 0 : 5))}]]
        set east_bank [lindex $macro_plan [expr {3 * ($column + 1 + ($row eq "north" ? 0 : 5))}]]
        if {![dict exists $macro_boxes $west_bank] || ![dict exists $macro_boxes $east_bank]} {
            continue
        }
        lassign [dict get $macro_boxes $west_bank] x1 y1 x2 y2
        set channel [list $x2 $y1 [lindex [dict get $macro_boxes $east_bank] 0] $y2]
        set covered 0
        foreach box $blockages {
            if {[lindex $box 0] <= [lindex $channel 0] + $slack && [lindex $box 1] <= [lindex $channel 1] + $slack
                && [lindex $box 2] >= [lindex $channel 2] - $slack && [lindex $box 3] >= [lindex $channel 3] - $slack} {
                set covered 1
            }
        }
        if {!$covered} {
            fail "no soft blockage over the $row channel east of column $column"
        }
    }
}
set halo [expr {round($::MACRO_HALO * [$placed getDbUnitsPerMicron]) - 1}]
set crowded 0
foreach inst [$placed getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict for {bank macro} $macro_boxes {
        lassign $macro x1 y1 x2 y2
        if {[$box xMin] < $x2 + $halo && [$box xMax] > $x1 - $halo
            && [$box yMin] < $y2 + $halo && [$box yMax] > $y1 - $halo} {
            incr crowded
            if {$crowded <= 5} {
                fail "cell [plain_name $inst] lies within the halo of $bank"
            }
        }
    }
}

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------

proc planned_edge {name} {
    switch -glob -- $name {
        load_*  - store_* - rand_* { return north }
        ring_out_*                 { return east }
        scan_in* - scan_out*       { return south }
        core_clk - core_rst_n - ring_clk - ring_rst_n - ring_in_* - test_mode - scan_en { return west }
        VPWR - VGND                { return west_east }
    }
    return none
}

set north_pins {}
foreach bterm [$placed getBTerms] {
    set name [plain_name $bterm]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set edges {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {!$supply && [layer_level $tech $layer] > $top_level} {
                fail "pin $name on $layer, above $top_signal_layer"
            }
            if {$supply && $layer ne "met5"} {
                fail "supply pin $name on $layer, not met5"
            }
            if {[$box xMin] <= [$die xMin]} { lappend edges west }
            if {[$box xMax] >= [$die xMax]} { lappend edges east }
            if {[$box yMax] >= [$die yMax]} { lappend edges north }
            if {[$box yMin] <= [$die yMin]} { lappend edges south }
            if {$name ni [lmap entry $north_pins {lindex $entry 0}] && "north" in $edges} {
                lappend north_pins [list $name [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }
    set edges [lsort -unique $edges]
    set planned [planned_edge $name]
    if {$planned eq "none"} {
        fail "pin $name has no planned edge"
    } elseif {$planned eq "west_east"} {
        if {[llength $edges] == 0 || [llength [lsearch -all -inline -not -regexp $edges {^(west|east)$}]] > 0} {
            fail "supply pin $name on edges {$edges}, wants west and east"
        }
    } elseif {$edges ne $planned} {
        fail "pin $name on edge {$edges}, wants $planned"
    }
}

# Neighbor's order: position 4i + k carries bit i of lane k, west to east,
# with valid and ready beside the bus
set north_order [lmap entry [lsort -integer -index 1 $north_pins] {lindex $entry 0}]
foreach {bus lanes width} {load_data 4 24 rand_data 4 64 store_data 4 24} {
    set group [string map {_data ""} $bus]
    set expected {}
    for {set position 0} {$position < $lanes * $width} {incr position} {
        lappend expected "$bus\[[expr {($position % $lanes) * $width + $position / $lanes}]\]"
    }
    set placed_bits [lsearch -all -inline -glob $north_order "$bus\\\[*"]
    if {$placed_bits ne $expected} {
        set first [lindex $placed_bits 0]
        for {set index 0} {$index < [llength $expected]} {incr index} {
            if {[lindex $placed_bits $index] ne [lindex $expected $index]} {
                set first "[lindex $placed_bits $index] at position $index, where [lindex $expected $index] belongs"
                break
            }
        }
        fail "pins of $bus out of the lane-interleaved order: $first"
    }
    set members [lsearch -all -regexp $north_order "^${group}_"]
    if {[llength $members] > 0 && [lindex $members end] - [lindex $members 0] + 1 != [llength $members]} {
        fail "pins of the $group group are not side by side on the north edge"
    }
}

# ---------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------

proc flop_class {name} {
    if {[string match *share0* $name]} {
        return share0
    }
    if {[string match *share1* $name]} {
        return share1
    }
    return public
}

# Clock source ports through buffers, muxes and clock gates' clock inputs
proc clock_sources {net} {
    global clock_source_memo
    if {[info exists clock_source_memo($net)]} {
        return $clock_source_memo($net)
    }
    set clock_source_memo($net) {}
    set sources {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend sources [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__s?e?df|__dl[xr]|sram} $master]} {
            continue
        }
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                continue
            }
            if {[regexp {dlclkp} $master] && [[$input getMTerm] getName] ne "CLK"} {
                continue
            }
            lappend sources {*}[clock_sources [$input getNet]]
        }
    }
    set clock_source_memo($net) [lsort -unique $sources]
    return $clock_source_memo($net)
}

proc is_ring_flop {inst} {
    set clock [$inst findITerm CLK]
    return [expr {$clock ne "NULL" && [$clock getNet] ne "NULL" && "ring_clk" in [clock_sources [$clock getNet]]}]
}

# Scan inputs and scan outputs reached from a net through buffers
proc scan_successors {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        if {[dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [is_scan_flop $inst]} {
                lappend found [list flop $inst]
            } elseif {[regexp {__(buf|clkbuf|and2)_} [[$inst getMaster] getName]]} {
                # buffers, and the gate that holds scan_out low outside test mode
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return $found
}

# First stages: flops of a synchronizer instance fed from outside it
set synchronizers {}
if {[file readable $::env(SYNCHRONIZER_LIST)]} {
    set channel [open $::env(SYNCHRONIZER_LIST)]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] ne ""} {
            lappend synchronizers [string map {/ .} [regsub {^[^/]*/} [string trim $line] ""]]
        }
    }
    close $channel
} else {
    fail "cannot read $::env(SYNCHRONIZER_LIST)"
}
proc owner {name} {
    foreach path $::synchronizers {
        if {[string first "$path." $name] == 0} {
            return $path
        }
    }
    return ""
}
proc is_first_stage {inst} {
    set path [owner [plain_name $inst]]
    if {$path eq ""} {
        return 0
    }
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
        return 1
    }
    foreach iterm [$data getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [is_scan_flop $driver] && [owner [plain_name $driver]] eq $path} {
            return 0
        }
    }
    return 1
}

set flop_count 0
set unused_spare_flops 0
foreach inst [$placed getInsts] {
    if {[is_plain_flop $inst]} {
        fail "flop [plain_name $inst] has no scan"
    } elseif {[is_scan_flop $inst] && [is_unused_spare $inst]} {
        incr unused_spare_flops
    } elseif {[is_scan_flop $inst]} {
        incr flop_count
    }
}

set traced {}
set on_chains 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$placed findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "chain $chain has no scan_in port net"
        continue
    }
    set net [$port getNet]
    set order {}
    set ended 0
    while {!$ended} {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            fail "chain $chain forks or stops after [llength $order] flops: [llength $next] successors"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                fail "chain $chain ends on $object"
            }
            set ended 1
        } else {
            lappend order $object
            if {[llength $order] > $flop_count} {
                fail "chain $chain loops"
                break
            }
            set net [[$object findITerm Q] getNet]
            if {$net eq "NULL"} {
                fail "chain $chain stops at [plain_name $object], whose Q is open"
                break
            }
        }
    }
    incr on_chains [llength $order]
    foreach inst $order {
        if {[string match ${::SPARE_PREFIX}* [$inst getName]] && [is_spare_tie_net [[$inst findITerm CLK] getNet]]} {
            fail "chain $chain holds the spare flop [plain_name $inst], whose clock is on a spare tie net"
        }
    }
    set names [lmap inst $order {plain_name $inst}]
    set classes [lsort -unique [lmap name $names {flop_class $name}]]
    if {[llength $classes] > 1} {
        fail "chain $chain mixes the classes $classes"
    }
    set rings [llength [lsearch -all [lmap inst $order {is_ring_flop $inst}] 1]]
    if {$rings > 0 && $rings < [llength $order]} {
        fail "chain $chain mixes $rings ring-domain flops with [expr {[llength $order] - $rings}] others"
    }
    if {[llength $order] > 0 && [is_first_stage [lindex $order end]]} {
        fail "chain $chain ends on the synchronizer first stage [lindex $names end]"
    }
    dict set traced $chain [list [lindex $classes 0] $names]
}
if {$on_chains != $flop_count} {
    fail "$on_chains of $flop_count scan flops lie on the chains"
}

# The chain list for the shift simulation matches the layout
if {[file readable $::env(CHAIN_LIST)]} {
    set channel [open $::env(CHAIN_LIST)]
    set listed 0
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq "" || [string match #* $line]} {
            continue
        }
        set words [split [string trim $line] " "]
        lassign $words chain class length
        incr listed
        if {![dict exists $traced $chain]} {
            fail "chain list: chain $chain is not in the layout"
            continue
        }
        lassign [dict get $traced $chain] traced_class traced_names
        if {$class ni [list $traced_class ring] || [lrange $words 3 end] ne $traced_names || $length != [llength $traced_names]} {
            set listed_names [lrange $words 3 end]
            set index 0
            while {[lindex $listed_names $index] eq [lindex $traced_names $index] && $index < [llength $traced_names]} {
                incr index
            }
            fail "chain list: chain $chain differs from the layout at flop $index\
                ([lindex $listed_names $index] listed, [lindex $traced_names $index] stitched)"
        }
    }
    close $channel
    if {$listed != $chain_count} {
        fail "chain list holds $listed chains"
    }
} else {
    fail "cannot read $::env(CHAIN_LIST)"
}

# ---------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------

if {[llength $failures] > 0} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
if {$unused_spare_flops > 0} {
    puts "check_floorplan: passed ($flop_count scan flops on $chain_count chains,\
        $unused_spare_flops unused spare flops off them)"
} else {
    puts "check_floorplan: passed ($flop_count scan flops on $chain_count chains)"
}
