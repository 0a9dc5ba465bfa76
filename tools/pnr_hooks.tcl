# ---------------------------------------------------------------
# pnr_hooks.tcl : the place-and-route tool's own options
# ---------------------------------------------------------------

# Clock tree: the layout tool's tree builder spends skew on timing unless
# it is bounded; the values are the flow's settings
set ::CTS_OPTIONS [list -max_slew $::CLOCK_MAX_SLEW -max_skew $::CLOCK_MAX_SKEW]

# ECO repair: few cells a round, no moves for wire length and no rebuilt
# logic, so that the disturbance of the frozen netlist stays small
set ::ECO_REPAIR_OPTIONS {-few_cells -skip_cell_moves -skip_remap}

# ECO repair may spend area on the last near misses: 1% of the period is
# worth 20% of area there, where the default stops at 3%
set ::ECO_REPAIR_PREPARE {set_opt_config -area_per_period 20}
