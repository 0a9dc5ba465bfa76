# ---------------------------------------------------------------
# pins.tcl : port placement by edge and neighbor's order
# ---------------------------------------------------------------

# Sourced by floorplan.tcl with the die, core and macro rows in place.

set die        [[ord::get_db_block] getDieArea]
set dbu        [[ord::get_db_block] getDbUnitsPerMicron]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# ---------------------------------------------------------------
# Pin helpers
# ---------------------------------------------------------------

# Ports go on the layer's tracks, spread evenly between two points on an
# edge, in the order given.
proc spread_pins {ports edge from to} {
    set count [llength $ports]
    if {$count == 0} {
        return
    }
    if {$edge in {north south}} {
        set layer  $::PIN_LAYER_VERTICAL
        set offset 0.23
        set pitch  0.46
        set size   {0.28 1.0}
    } else {
        set layer  $::PIN_LAYER_HORIZONTAL
        set offset 0.34
        set pitch  0.68
        set size   {1.0 0.3}
    }
    set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
    if {$count > 1 && abs($step) < 2 * $pitch} {
        error "pins: $count ports do not fit on the $edge edge between $from and $to"
    }
    set index 0
    foreach port $ports {
        set along [expr {$offset + round(($from + $index * $step - $offset) / $pitch) * $pitch}]
        switch $edge {
            north { set location [list $along $::die_height] }
            south { set location [list $along 0.0] }
            west  { set location [list 0.0 $along] }
            east  { set location [list $::die_width $along] }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# Pin position 4i + k carries bit i of lane k, west to east.
proc interleaved_lanes {bus lanes width} {
    set ports {}
    for {set i 0} {$i < $width} {incr i} {
        for {set k 0} {$k < $lanes} {incr k} {
            lappend ports "$bus\[[expr {$k * $width + $i}]\]"
        }
    }
    return $ports
}

# ---------------------------------------------------------------
# North edge: load, randomness, store
# ---------------------------------------------------------------

# Randomness takes the middle of the edge, above the twiddle column, because
# its 256 bits feed the mask generators and the butterflies of both shares
# in the middle band. Load and store take the outer parts, nearer the
# channels to the banks' write ports and to the converter's ends. Within
# load and store the share-0 half of each bus lies west of the share-1 half.
set north_ports [concat \
    load_valid load_ready [interleaved_lanes load_data 4 24] \
    rand_valid rand_ready [interleaved_lanes rand_data 4 64] \
    store_valid store_ready [interleaved_lanes store_data 4 24]]
spread_pins $north_ports north \
    [expr {$core_left + $::PIN_EDGE_SPARE}] [expr {$core_right - $::PIN_EDGE_SPARE}]

# ---------------------------------------------------------------
# West and east edges: clocks, resets, ring and test
# ---------------------------------------------------------------

# The macro columns are flush with the core's west and east edges, so these
# pins stand in the middle band, beside the ring node and the clock roots.
set middle_band_centre [expr {($south_row_top + $north_row_bottom) / 2.0}]
set west_ports [concat \
    test_mode scan_en ring_rst_n ring_clk ring_in_valid \
    [lreverse [lmap bit {0 1 2 3 4 5 6 7} {format "ring_in_data\[%d\]" $bit}]] \
    core_rst_n core_clk]
set west_span [expr {([llength $west_ports] - 1) * 8.16}]
spread_pins $west_ports west \
    [expr {$middle_band_centre - $west_span / 2.0}] [expr {$middle_band_centre + $west_span / 2.0}]

set east_ports [concat \
    ring_out_valid [lreverse [lmap bit {0 1 2 3 4 5 6 7} {format "ring_out_data\[%d\]" $bit}]]]
set east_span [expr {([llength $east_ports] - 1) * 8.16}]
spread_pins $east_ports east \
    [expr {$middle_band_centre - $east_span / 2.0}] [expr {$middle_band_centre + $east_span / 2.0}]

# ---------------------------------------------------------------
# South edge: scan chains
# ---------------------------------------------------------------

# Each chain's pins stand below the strip of the core that its class is
# expected to fill. They move under the chain's own flops when the chains
# are stitched after global placement.
set scan_ports {}
set scan_index 0
foreach {class chains} $chain_plan {
    set span [dict get $class_span $class]
    set width [expr {([lindex $span 1] - [lindex $span 0]) / double($chains)}]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set strip_left [expr {[lindex $span 0] + $chain * $width}]
        dict set scan_pin_x "$::SCAN_IN\[$scan_index\]"  [expr {$strip_left + 0.25 * $width}]
        dict set scan_pin_x "$::SCAN_OUT\[$scan_index\]" [expr {$strip_left + 0.75 * $width}]
        incr scan_index
    }
}
foreach port [dict keys $scan_pin_x] {
    lappend scan_ports [list $port [dict get $scan_pin_x $port]]
}
foreach entry [lsort -real -index 1 $scan_ports] {
    lassign $entry port x
    place_pin -pin_name $port -layer $::PIN_LAYER_VERTICAL \
        -location [list [expr {0.23 + round(($x - 0.23) / 0.46) * 0.46}] 0.0] \
        -pin_size {0.28 1.0} -force_to_die_boundary
}

# ---------------------------------------------------------------
# Every port placed
# ---------------------------------------------------------------

foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "pins: port [$bterm getName] has no place"
    }
}
