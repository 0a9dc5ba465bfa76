# ---------------------------------------------------------------
# correlate.tcl : time one routed database at one corner, for
# comparing the flow's timing with the sign-off's
# ---------------------------------------------------------------
#
# Environment:
#   CORRELATE_DB       routed database (.odb)
#   CORRELATE_LIBS     Liberty files of the corner, cells and SRAM
#   CORRELATE_SDC      constraint files, read in order
#   CORRELATE_SPEF     parasitics of the corner
#   CORRELATE_PATHS    endpoints whose worst setup path is printed in full
#                      (optional; space-separated pin names)
#   CORRELATE_LABEL    label of the variant, printed on every figure line
#
# One corner is loaded per session, as in the sign-off's timing.

foreach name {CORRELATE_DB CORRELATE_LIBS CORRELATE_SDC CORRELATE_SPEF CORRELATE_LABEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "correlate: $name is not set"
        exit 1
    }
}
set label $::env(CORRELATE_LABEL)

foreach library $::env(CORRELATE_LIBS) { read_liberty $library }
read_db $::env(CORRELATE_DB)
read_spef $::env(CORRELATE_SPEF)
set ::clock_tree_built 1
foreach file $::env(CORRELATE_SDC) { read_sdc $file }
set_propagated_clock [all_clocks]

# Worst setup and hold slack over all path groups; the timer gives seconds
puts [format "correlate %s setup_wns %.4f hold_wns %.4f" $label \
          [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::worst_slack_cmd min]}]]

# The twenty worst setup endpoints, one line each
foreach path [sta::find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    puts [format "correlate %s endpoint %s slack %.4f" $label \
              [get_full_name [$path pin]] [expr {1e9 * [$path slack]}]]
}

# Full paths with clock expansion for the named endpoints
if {[info exists ::env(CORRELATE_PATHS)]} {
    foreach pin $::env(CORRELATE_PATHS) {
        puts "correlate $label path to $pin"
        report_checks -path_delay max -to [get_pins $pin] -format full_clock_expanded \
            -fields {slew cap input_pins} -digits 4
    }
}
