# ---------------------------------------------------------------
# antenna_check.tcl : antenna report of a routed DEF
# ---------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $::TECH_LEF
read_lef $::CELL_LEF
read_lef $::env(ANTENNA_SRAM_LEF)
read_def $::env(ANTENNA_DEF)

check_antennas -report_file $::env(ANTENNA_REPORT)
