# ---------------------------------------------------------------
# finish.tcl : netlist, parasitics, abstract and SDC of the tile
# ---------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] settings_late.tcl]

read_db $::FINISH_INPUT
set ::clock_tree_built 1
read_constraints $::FLOW_SDC
set_propagated_clock [all_clocks]

set output $::FINISH_OUTPUT

# ---------------------------------------------------------------
# Database and netlists
# ---------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db  $output.odb
write_def $output.def

# Fill, taps and decap carry no logic; the supply netlist keeps them.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        foreach pattern $::PHYSICAL_CELLS {
            if {[string match $pattern [$master getName]]} {
                lappend physical_only [$master getName]
            }
        }
    }
}
write_verilog -remove_cells [lsort -unique $physical_only] $output.v
write_verilog -include_pwr_gnd $output.pg.v

# ---------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------

# The kit's rules derived from its calibre decks, one set a corner: maximum
# RC goes with the slow corner and minimum RC with the fast one.
foreach {corner rules} {slow max fast min typ nom} {
    extract_parasitics -ext_model_file $::RC_RULES_DIR/rules.openrcx.sky130A.$rules.calibre
    write_spef $output.$corner.spef
}

# ---------------------------------------------------------------
# Abstract and constraints
# ---------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $output.lef

# The port budgets are taken again from the extracted tree before the
# constraints are written out.
read_spef -corner slow $output.slow.spef
read_spef -corner fast $output.fast.spef
read_constraints $::FLOW_SDC
set_propagated_clock [all_clocks]
write_sdc $output.sdc

# ---------------------------------------------------------------
# Pin order as placed
# ---------------------------------------------------------------

# One line a signal pin, by edge and then west to east or south to north:
# edge, position along it in um, pin, layer
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [lindex [$bpin getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
        set distances [list [expr {[$die yMax] / $micron - $y}] [expr {$y - [$die yMin] / $micron}] \
                            [expr {$x - [$die xMin] / $micron}] [expr {[$die xMax] / $micron - $x}]]
        set edge [lindex {north south west east} [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]]
        set along [expr {$edge in {north south} ? $x : $y}]
        lappend rows [list $edge [format %.3f $along] [$bterm getName] [[$box getTechLayer] getName]]
    }
}
set channel [open $output.pins w]
puts $channel "# edge position_um pin layer"
foreach row [lsort -index 0 [lsort -index 1 -real $rows]] {
    puts $channel [join $row " "]
}
close $channel
