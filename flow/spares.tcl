# ---------------------------------------------------------------
# spares.tcl : spare cell groups in the placed base layers
# ---------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

read_db $::LAYOUT_DIR/2_place.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# ---------------------------------------------------------------
# Logic cells and their placed density
# ---------------------------------------------------------------

proc physical_only {master_name} {
    foreach pattern $::PHYSICAL_CELLS {
        if {[string match $pattern $master_name]} {
            return 1
        }
    }
    return 0
}

set xs {}
set ys {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only [$master getName]]} {
        continue
    }
    if {[string match ${::SPARE_PREFIX}* [$inst getName]]} {
        error "spares: the placed database already holds [$inst getName]"
    }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set logic_cells [llength $xs]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set columns [expr {int(ceil(($core_x1 - $core_x0) / $::SPARE_REGION))}]
set rows    [expr {int(ceil(($core_y1 - $core_y0) / $::SPARE_REGION))}]

# Cells of each region, by index into xs and ys
set regions [dict create]
set index 0
foreach x $xs y $ys {
    set column [expr {min($columns - 1, int(($x - $core_x0) / $::SPARE_REGION))}]
    set row    [expr {min($rows - 1, int(($y - $core_y0) / $::SPARE_REGION))}]
    dict lappend regions "$column $row" $index
    incr index
}

# ---------------------------------------------------------------
# Group sites
# ---------------------------------------------------------------

set group_cells [expr {[llength $::SPARE_GROUP] / 2 + 1}]
set planned [expr {max(1, round($::SPARE_SHARE * $logic_cells / $group_cells))}]

# Logic cells binned, each bin at its cells' centroid
set bins [dict create]
foreach x $xs y $ys {
    set key "[expr {int(($x - $core_x0) / $::SPARE_BIN)}] [expr {int(($y - $core_y0) / $::SPARE_BIN)}]"
    if {[dict exists $bins $key]} {
        lassign [dict get $bins $key] count sum_x sum_y
    } else {
        lassign {0 0.0 0.0} count sum_x sum_y
    }
    dict set bins $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}
set bin_keys [dict keys $bins]
set bin_count {}
set bin_x {}
set bin_y {}
foreach key $bin_keys {
    lassign [dict get $bins $key] count sum_x sum_y
    lappend bin_count $count
    lappend bin_x [expr {$sum_x / $count}]
    lappend bin_y [expr {$sum_y / $count}]
}
set bin_index [dict create]
foreach key $bin_keys index [lsearch -all $bin_keys *] {
    dict set bin_index $key $index
}

# Candidate sites on a grid, off the macros and their halos, each with the
# bins within reach of it
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - $::MACRO_HALO}] [expr {[$box yMin] / double($dbu) - $::MACRO_HALO}] \
                                  [expr {[$box xMax] / double($dbu) + $::MACRO_HALO}] [expr {[$box yMax] / double($dbu) + $::MACRO_HALO}]]
    }
}
proc over_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}
set span [expr {int(ceil($::SPARE_REACH_TARGET / $::SPARE_BIN)) + 1}]
set candidates {}
for {set cx [expr {$core_x0 + $::SPARE_PITCH / 2}]} {$cx < $core_x1} {set cx [expr {$cx + $::SPARE_PITCH}]} {
    for {set cy [expr {$core_y0 + $::SPARE_PITCH / 2}]} {$cy < $core_y1} {set cy [expr {$cy + $::SPARE_PITCH}]} {
        if {[over_macro $cx $cy]} {
            continue
        }
        set column [expr {int(($cx - $core_x0) / $::SPARE_BIN)}]
        set row    [expr {int(($cy - $core_y0) / $::SPARE_BIN)}]
        set covered {}
        for {set i [expr {$column - $span}]} {$i <= $column + $span} {incr i} {
            for {set j [expr {$row - $span}]} {$j <= $row + $span} {incr j} {
                if {![dict exists $bin_index "$i $j"]} {
                    continue
                }
                set index [dict get $bin_index "$i $j"]
                if {hypot([lindex $bin_x $index] - $cx, [lindex $bin_y $index] - $cy) <= $::SPARE_REACH_TARGET} {
                    lappend covered $index
                }
            }
        }
        if {[llength $covered] > 0} {
            lappend candidates [list $cx $cy $covered]
        }
    }
}

# Reach first: the candidate that covers most uncovered logic cells, until
# every bin is covered. Then density: each further group goes where the
# logic cells within reach share the fewest groups, up to the planned count.
set cover [lrepeat [llength $bin_keys] 0]
set sites {}
set reach_groups 0
while 1 {
    set best_score 0
    set best {}
    foreach candidate $candidates {
        set score 0
        foreach index [lindex $candidate 2] {
            if {[lindex $cover $index] == 0} {
                incr score [lindex $bin_count $index]
            }
        }
        if {$score > $best_score} {
            set best_score $score
            set best $candidate
        }
    }
    if {$best_score == 0} {
        break
    }
    lappend sites [lrange $best 0 1]
    incr reach_groups
    foreach index [lindex $best 2] {
        lset cover $index [expr {[lindex $cover $index] + 1}]
    }
}
# Bins served by each site: every bin goes to its nearest site
proc served_bins {sites} {
    set served [lrepeat [llength $sites] {}]
    set index 0
    foreach x $::bin_x y $::bin_y {
        set best 1e12
        set nearest 0
        set site_index 0
        foreach site $sites {
            set d [expr {hypot($x - [lindex $site 0], $y - [lindex $site 1])}]
            if {$d < $best} {
                set best $d
                set nearest $site_index
            }
            incr site_index
        }
        lset served $nearest [concat [lindex $served $nearest] $index]
        incr index
    }
    return $served
}

proc cells_of {bins} {
    set total 0
    foreach index $bins {
        incr total [lindex $::bin_count $index]
    }
    return $total
}

proc centroid {bins} {
    set sum_x 0.0
    set sum_y 0.0
    set total 0
    foreach index $bins {
        set count [lindex $::bin_count $index]
        set sum_x [expr {$sum_x + $count * [lindex $::bin_x $index]}]
        set sum_y [expr {$sum_y + $count * [lindex $::bin_y $index]}]
        incr total $count
    }
    return [list [expr {$sum_x / $total}] [expr {$sum_y / $total}]]
}

# The candidate nearest to a point
proc nearest_candidate {point} {
    set best 1e12
    set found {}
    foreach candidate $::candidates {
        set d [expr {hypot([lindex $candidate 0] - [lindex $point 0], [lindex $candidate 1] - [lindex $point 1])}]
        if {$d < $best} {
            set best $d
            set found [lrange $candidate 0 1]
        }
    }
    return $found
}

# Density: the site that serves most logic cells is split in two along the
# longer side of its cells, until the planned count is reached and no site
# serves more than the ratio's share of the average.
set served_cap [expr {$::SPARE_SERVED_RATIO * $logic_cells / $planned}]
set density_groups 0
while 1 {
    set served [served_bins $sites]
    set loads [lmap bins $served {cells_of $bins}]
    set busiest [lindex [lsort -integer -decreasing -indices $loads] 0]
    if {[llength $sites] >= $planned && [lindex $loads $busiest] <= $served_cap} {
        break
    }
    set bins [lindex $served $busiest]
    set bin_xs [lmap index $bins {lindex $bin_x $index}]
    set bin_ys [lmap index $bins {lindex $bin_y $index}]
    set axis $bin_xs
    if {[tcl::mathfunc::max {*}$bin_ys] - [tcl::mathfunc::min {*}$bin_ys]
        > [tcl::mathfunc::max {*}$bin_xs] - [tcl::mathfunc::min {*}$bin_xs]} {
        set axis $bin_ys
    }
    set ordered [lmap position [lsort -real -indices $axis] {lindex $bins $position}]
    set half [expr {[llength $ordered] / 2}]
    if {$half == 0} {
        error "spares: site $busiest serves one bin of [lindex $loads $busiest] cells"
    }
    lset sites $busiest [nearest_candidate [centroid [lrange $ordered 0 [expr {$half - 1}]]]]
    lappend sites [nearest_candidate [centroid [lrange $ordered $half end]]]
    incr density_groups
}

# Splits move sites, so reach is restored where it was lost.
proc site_covers {site index} {
    expr {hypot([lindex $::bin_x $index] - [lindex $site 0], [lindex $::bin_y $index] - [lindex $site 1]) <= $::SPARE_REACH_TARGET}
}
set lost {}
for {set index 0} {$index < [llength $bin_keys]} {incr index} {
    set reached 0
    foreach site $sites {
        if {[site_covers $site $index]} {
            set reached 1
            break
        }
    }
    if {!$reached} {
        lappend lost $index
    }
}
while {[llength $lost] > 0} {
    set best_score 0
    set best {}
    foreach candidate $candidates {
        set score 0
        foreach index $lost {
            if {[site_covers $candidate $index]} {
                incr score [lindex $bin_count $index]
            }
        }
        if {$score > $best_score} {
            set best_score $score
            set best $candidate
        }
    }
    lappend sites [lrange $best 0 1]
    incr reach_groups
    set lost [lmap index $lost {expr {[site_covers $best $index] ? [continue] : $index}}]
}

# Control registers (command decode, status, sequencing, addresses), where
# late changes most often land, get a group nearer than the general reach:
# their flops are weak, and a 245 um branch from one took its net to
# 0.91 ns against the 0.75 ns transition limit.
set control_points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {__s?e?df} [$master getName]]} {
        continue
    }
    foreach pattern $::SPARE_CONTROL_UNITS {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
            set box [$inst getBBox]
            lappend control_points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                                         [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            break
        }
    }
}
proc within {site point reach} {
    expr {hypot([lindex $point 0] - [lindex $site 0], [lindex $point 1] - [lindex $site 1]) <= $reach}
}
set far {}
foreach point $control_points {
    set reached 0
    foreach site $sites {
        if {[within $site $point $::SPARE_CONTROL_TARGET]} {
            set reached 1
            break
        }
    }
    if {!$reached} {
        lappend far $point
    }
}
set control_groups 0
while {[llength $far] > 0} {
    set best_score 0
    set best {}
    foreach candidate $candidates {
        set score 0
        foreach point $far {
            incr score [within $candidate $point $::SPARE_CONTROL_TARGET]
        }
        if {$score > $best_score} {
            set best_score $score
            set best $candidate
        }
    }
    if {$best eq ""} {
        error "spares: [llength $far] control registers lie beyond every candidate site"
    }
    lappend sites [lrange $best 0 1]
    incr control_groups
    set far [lmap point $far {expr {[within $best $point $::SPARE_CONTROL_TARGET] ? [continue] : $point}}]
}

# Groups by density per region, for the report
set region_rows {}
foreach key [lsort -dictionary [dict keys $regions]] {
    set region_groups 0
    lassign $key column row
    foreach site $sites {
        lassign $site sx sy
        if {min($columns - 1, int(($sx - $core_x0) / $::SPARE_REGION)) == $column
            && min($rows - 1, int(($sy - $core_y0) / $::SPARE_REGION)) == $row} {
            incr region_groups
        }
    }
    lappend region_rows [list $key [llength [dict get $regions $key]] $region_groups]
}

# ---------------------------------------------------------------
# Groups
# ---------------------------------------------------------------

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    return $master
}

proc snap {value grid} {
    return [expr {int(round($value / $grid)) * $grid}]
}

set site_dbu [expr {round($::SITE_WIDTH * $dbu)}]
set row_dbu  [expr {round($::ROW_HEIGHT * $dbu)}]
set spares {}
set group_index 0
foreach site $sites {
    lassign $site sx sy
    set group [format "%sg%02d" $::SPARE_PREFIX $group_index]
    set tie [odb::dbInst_create $block [find_master $::SPARE_TIE] ${group}_tie]
    set low [odb::dbNet_create $block ${group}_low]
    [$tie findITerm LO] connect $low
    set members [list $tie]
    foreach {kind master_name} $::SPARE_GROUP {
        set inst [odb::dbInst_create $block [find_master $master_name] ${group}_$kind]
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            [$inst findITerm [$mterm getName]] connect $low
        }
        lappend members $inst
    }
    $low setDoNotTouch 1

    # Members start on the site and the legalizer spreads them over the
    # free sites nearest to it.
    set x [expr {[snap [expr {$sx * $dbu}] $site_dbu]}]
    set y [expr {[snap [expr {$sy * $dbu}] $row_dbu]}]
    foreach inst $members {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    lappend spares {*}$members
    incr group_index
}
global_connect

# Only the new cells move: the rest of the placement is held.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${::SPARE_PREFIX}* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set_placement_padding -masters $::SPARE_TIE -left 1 -right 1
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Gates are held by the repairs; flops stay free, since a held flop stops
# the tree builder.
foreach inst $spares {
    $inst setPlacementStatus FIRM
    if {![string match *_flop* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# ---------------------------------------------------------------
# Reach, measured on the placed groups
# ---------------------------------------------------------------

set centres {}
for {set index 0} {$index < $group_index} {incr index} {
    set group [format "%sg%02d" $::SPARE_PREFIX $index]
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach inst $spares {
        if {![string match ${group}_* [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
        set y0 [expr {min($y0, [$box yMin] / double($dbu))}]
        set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
        set y1 [expr {max($y1, [$box yMax] / double($dbu))}]
    }
    lappend centres [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

set euclid_max 0.0
set manhattan_max 0.0
set euclid_sum 0.0
foreach x $xs y $ys {
    set euclid 1e12
    set manhattan 1e12
    foreach centre $centres {
        lassign $centre cx cy
        set euclid    [expr {min($euclid, hypot($x - $cx, $y - $cy))}]
        set manhattan [expr {min($manhattan, abs($x - $cx) + abs($y - $cy))}]
    }
    set euclid_max    [expr {max($euclid_max, $euclid)}]
    set manhattan_max [expr {max($manhattan_max, $manhattan)}]
    set euclid_sum    [expr {$euclid_sum + $euclid}]
}
set pair_max 0.0
for {set index 0} {$index < $group_index} {incr index} {
    set group [format "%sg%02d" $::SPARE_PREFIX $index]
    set first  [[$block findInst ${group}_flop0] getBBox]
    set second [[$block findInst ${group}_flop1] getBBox]
    set pair [expr {(abs([$first xMin] - [$second xMin]) + abs([$first yMin] - [$second yMin])) / double($dbu)}]
    set pair_max [expr {max($pair_max, $pair)}]
}
set control_max 0.0
foreach point $control_points {
    set nearest 1e12
    foreach centre $centres {
        set nearest [expr {min($nearest, hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1]))}]
    }
    set control_max [expr {max($control_max, $nearest)}]
}
set spread 0.0
foreach centre $centres {
    set spread [expr {max($spread, [lindex $centre 2], [lindex $centre 3])}]
}

# Placed utilization of the core, macros in, with and without the spares
set logic_area 0.0
set spare_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match ${::SPARE_PREFIX}* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } elseif {![physical_only [$master getName]]} {
        set logic_area [expr {$logic_area + $area}]
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# ---------------------------------------------------------------
# Report
# ---------------------------------------------------------------

set report [open $::LAYOUT_DIR/spares.txt w]
puts $report [format "%-24s %d" logic_cells $logic_cells]
puts $report [format "%-24s %d" planned_groups $planned]
puts $report [format "%-24s %d" density_groups $density_groups]
puts $report [format "%-24s %d" reach_groups $reach_groups]
puts $report [format "%-24s %d" control_groups $control_groups]
puts $report [format "%-24s %d" groups $group_index]
puts $report [format "%-24s %.0f" served_cap $served_cap]
puts $report [format "%-24s %d" served_max [tcl::mathfunc::max {*}[lmap bins [served_bins $sites] {cells_of $bins}]]]
puts $report [format "%-24s %d" cells_per_group $group_cells]
puts $report [format "%-24s %d" spare_cells [llength $spares]]
puts $report [format "%-24s %.2f" spare_share_pct [expr {100.0 * [llength $spares] / $logic_cells}]]
puts $report [format "%-24s %.0f" spare_area_um2 $spare_area]
puts $report [format "%-24s %.3f" spare_core_share_pct [expr {100.0 * $spare_area / $core_area}]]
puts $report [format "%-24s %.2f" placed_utilization_pct [expr {100.0 * ($logic_area + $macro_area) / $core_area}]]
puts $report [format "%-24s %.2f" with_spares_pct [expr {100.0 * ($logic_area + $macro_area + $spare_area) / $core_area}]]
puts $report [format "%-24s %.1f" reach_max_um $euclid_max]
puts $report [format "%-24s %.1f" reach_mean_um [expr {$euclid_sum / $logic_cells}]]
puts $report [format "%-24s %.1f" manhattan_max_um $manhattan_max]
puts $report [format "%-24s %d" control_registers [llength $control_points]]
puts $report [format "%-24s %.1f" control_reach_max_um $control_max]
puts $report [format "%-24s %.1f" group_spread_max_um $spread]
puts $report [format "%-24s %.1f" flop_pair_max_um $pair_max]
puts $report ""
puts $report "region (column row, $::SPARE_REGION um)  logic_cells  groups"
foreach entry $region_rows {
    lassign $entry key count groups
    puts $report [format "%-34s %11d %18d" $key $count $groups]
}
puts $report ""
puts $report "group  centre_x_um  centre_y_um  width_um  height_um"
set index 0
foreach centre $centres {
    puts $report [format "%sg%02d %12.1f %12.1f %9.1f %10.1f" $::SPARE_PREFIX $index {*}$centre]
    incr index
}
close $report
puts "spares: $group_index groups, [llength $spares] cells, farthest logic cell [format %.1f $euclid_max] um"

if {$control_max > $::SPARE_CONTROL_REACH} {
    error "spares: a control register lies [format %.1f $control_max] um from the nearest group, over $::SPARE_CONTROL_REACH um"
}
if {$euclid_max > $::SPARE_REACH} {
    error "spares: a logic cell lies [format %.1f $euclid_max] um from the nearest group, over $::SPARE_REACH um"
}

write_db  $::LAYOUT_DIR/2_spares.odb
write_def $::LAYOUT_DIR/2_spares.def
