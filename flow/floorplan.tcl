# ---------------------------------------------------------------
# floorplan.tcl : outline, macros, pins, taps, grid, scan swap
# ---------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_physical_views
read_verilog $::NETLIST
link_design $::DESIGN

set block [ord::get_db_block]

# ---------------------------------------------------------------
# Outline
# ---------------------------------------------------------------

# Flops count at the area of their scan twins, which replace them below.
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_plain_flop $inst] && [scan_twin $master] ne "NULL"} {
        set master [scan_twin $master]
    }
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

if {$::CORE_WIDTH ne "" && $::CORE_HEIGHT ne ""} {
    set core_width  $::CORE_WIDTH
    set core_height $::CORE_HEIGHT
    set outline_source "fixed"
} else {
    set core_area   [expr {($cell_area + $macro_area) / $::CORE_UTILIZATION}]
    set core_width  [expr {sqrt($core_area * $::CORE_ASPECT)}]
    set core_height [expr {$core_width / $::CORE_ASPECT}]
    set outline_source "computed"
}
set core_width  [expr {round($core_width / $::SITE_WIDTH) * $::SITE_WIDTH}]
set core_height [expr {round($core_height / $::ROW_HEIGHT) * $::ROW_HEIGHT}]
set margin_x    [expr {ceil($::CORE_MARGIN / $::SITE_WIDTH) * $::SITE_WIDTH}]
set margin_y    [expr {ceil($::CORE_MARGIN / $::ROW_HEIGHT) * $::ROW_HEIGHT}]

set core_left   $margin_x
set core_bottom $margin_y
set core_right  [expr {$margin_x + $core_width}]
set core_top    [expr {$margin_y + $core_height}]
initialize_floorplan -site $::SITE \
    -die_area  [list 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $::PLATFORM_DIR/make_tracks.tcl

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2 with scan twins, macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um (%s), aspect %.3f, utilization %.2f%%" \
    $core_width $core_height $outline_source [expr {$core_width / $core_height}] [expr {100 * $utilization}]]

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------

# Column (west to east) and row of each bank. Port 1, on the macro's top
# edge in R0, faces the middle band from both rows.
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

set sram [[ord::get_db] findMaster $::SRAM_CELL]
set macro_width  [micron [$sram getWidth]]
set macro_height [micron [$sram getHeight]]
set channel [expr {($core_width - $::MACRO_COLUMNS * $macro_width) / ($::MACRO_COLUMNS - 1)}]
if {$channel < $::MIN_CHANNEL} {
    error [format "floorplan: channels of %.1f um, under %.1f um" $channel $::MIN_CHANNEL]
}

set column_x {}
for {set column 0} {$column < $::MACRO_COLUMNS} {incr column} {
    set offset [expr {$column * ($macro_width + $channel)}]
    lappend column_x [expr {$core_left + round($offset / $::SITE_WIDTH) * $::SITE_WIDTH}]
}
lset column_x end [expr {$core_right - $macro_width}]

proc on_gcell_grid {top} {
    set tiles [expr {round(($top - $::MACRO_TOP_OFFSET) / $::GCELL_PITCH)}]
    return [expr {$tiles * $::GCELL_PITCH + $::MACRO_TOP_OFFSET}]
}
set free_height      [expr {$core_height - 2 * $macro_height}]
set south_row_top    [on_gcell_grid [expr {$core_bottom + $::SOUTH_BAND_SHARE * $free_height + $macro_height}]]
set north_row_top    [on_gcell_grid [expr {$core_top - $::NORTH_BAND_SHARE * $free_height}]]
set south_row_bottom [expr {$south_row_top - $macro_height}]
set north_row_bottom [expr {$north_row_top - $macro_height}]
if {$south_row_bottom < $core_bottom || $north_row_top > $core_top || $north_row_bottom <= $south_row_top} {
    error "floorplan: macro rows do not fit the core"
}
set row_bottom [dict create north $north_row_bottom south $south_row_bottom]
set row_orient [dict create north MX south R0]

set placed {}
foreach inst $macros {
    if {[[$inst getMaster] getName] ne $::SRAM_CELL} {
        error "floorplan: macro [$inst getName] is not a $::SRAM_CELL"
    }
    set name [plain_name $inst]
    set bank ""
    foreach {prefix plan_column plan_row} $macro_plan {
        if {[string first "$prefix." $name] == 0} {
            lassign [list $prefix $plan_column $plan_row] bank column row
        }
    }
    if {$bank eq "" || [dict exists $placed $bank]} {
        error "floorplan: macro $name has no place of its own in the plan"
    }
    place_macro -macro_name [$inst getName] -exact \
        -location [list [lindex $column_x $column] [dict get $row_bottom $row]] \
        -orientation [dict get $row_orient $row]
    $inst setPlacementStatus LOCKED
    dict set placed $bank [$inst getName]
}
if {[dict size $placed] != [llength $macro_plan] / 3} {
    error "floorplan: [dict size $placed] macros found for [expr {[llength $macro_plan] / 3}] places"
}
puts [format "floorplan: macro rows at %.2f and %.2f um, channels %.2f um" \
    $south_row_bottom $north_row_bottom $channel]

# ---------------------------------------------------------------
# Channel blockages
# ---------------------------------------------------------------

# The placer fills the channels beside the macros with logic and global
# routing then overflows at their mouths; soft blockages leave them to
# buffers and to the write crossbar's wires.
foreach row {south north} {
    set bottom [dict get $row_bottom $row]
    for {set column 0} {$column < $::MACRO_COLUMNS - 1} {incr column} {
        create_blockage -soft -region [list \
            [expr {[lindex $column_x $column] + $macro_width}] $bottom \
            [lindex $column_x [expr {$column + 1}]] [expr {$bottom + $macro_height}]]
    }
}

# ---------------------------------------------------------------
# Taps and end caps
# ---------------------------------------------------------------

tapcell -distance $::TAP_DISTANCE -tapcell_master $::TAP_CELL -endcap_master $::ENDCAP_CELL \
    -halo_width_x $::MACRO_HALO -halo_width_y $::MACRO_HALO

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[is_plain_flop $inst]} {
        lappend flops $inst
    }
}
set chain_plan [plan_chains [flop_counts $flops]]
set twiddle_middle [expr {[lindex $column_x 2] + $macro_width / 2.0}]
set class_span [dict create \
    ring   [list $core_left [expr {$core_left + $macro_width}]] \
    share0 [list $core_left $twiddle_middle] \
    public [list $core_left $core_right] \
    share1 [list $twiddle_middle $core_right]]
source [file join [file dirname [info script]] pins.tcl]

# ---------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------

source [file join [file dirname [info script]] pdn.tcl]

# ---------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------

swap_scan_flops
global_connect

# ---------------------------------------------------------------
# Checks
# ---------------------------------------------------------------

check_power_grid -net $::POWER_NET -floorplanning
check_power_grid -net $::GROUND_NET -floorplanning

write_db  $::LAYOUT_DIR/1_floorplan.odb
write_def $::LAYOUT_DIR/1_floorplan.def
