# ---------------------------------------------------------------
# extract.tcl : parasitics of a routed DEF, three corners
# ---------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_late.tcl]

set output $::FINISH_OUTPUT

read_lef $::TECH_LEF
read_lef $::CELL_LEF
read_lef $::SRAM_LEF
read_def $output.def

# The platform's technology LEF gives the cuts no resistance. Each cut
# layer takes the value of the kit's nominal technology LEF.
set channel [open $::CUT_RESISTANCE_LEF]
set layer ""
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
    } elseif {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer ne "NULL" && [$tech_layer getType] eq "CUT"} {
            $tech_layer setResistance $ohms
            puts "cut $layer $ohms ohm"
        }
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    }
}
close $channel

# Maximum RC goes with the slow corner, minimum with the fast one
define_process_corner -ext_model_index 0 X
setting EXTRACT_CORNERS {slow fast typ}
foreach {corner rules} {slow max fast min typ nom} {
    if {$corner ni $::EXTRACT_CORNERS} {
        continue
    }
    extract_parasitics -ext_model_file $::RC_RULES_DIR/rules.openrcx.sky130A.$rules.calibre
    write_spef $output.$corner.spef
}
