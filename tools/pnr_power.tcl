# ---------------------------------------------------------------
# pnr_power.tcl : the layout tool's own power options
# ---------------------------------------------------------------

# Timing-driven placement and setup repair give the slack beyond their
# target to area and power
set ::POWER_PREPARE {set_opt_config -spend_slack 1}

# Setup repair changes only the cells of failing paths, where by default
# the tool sizes every cell of the design for slack
set ::POWER_REPAIR_OPTIONS {-few_cells}
