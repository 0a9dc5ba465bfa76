# ---------------------------------------------------------------
# report_timing.tcl : setup at the slow corner from a saved stage
# ---------------------------------------------------------------

# STAGE_DB, REPORT_SDC, CORE_PERIOD and TIMING_REPORT come from make.
source [file join [file dirname [info script]] setup.tcl]

read_db $::env(STAGE_DB)
read_constraints $::env(REPORT_SDC)
estimate_parasitics -placement

set report $::env(TIMING_REPORT)
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $report
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
# Setup at the fast corner never binds, so these are the slow corner's
report_wns -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
