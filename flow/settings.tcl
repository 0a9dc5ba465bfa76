# ---------------------------------------------------------------
# settings.tcl : layout settings by stage
# ---------------------------------------------------------------

# Each setting may be overridden by an environment variable of the same name.
proc setting {name value} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        set value $::env($name)
    }
    set ::$name $value
}

# ---------------------------------------------------------------
# Design and kit
# ---------------------------------------------------------------

setting DESIGN          irsina_ntt
setting NETLIST         build/synth/irsina_ntt.synth.v
setting FLOW_SDC        constraints/irsina_ntt_flow.sdc
setting LAYOUT_DIR      build/layout
setting THREADS         8

setting PLATFORM_DIR    $::env(FLOW_HOME)/platforms/sky130hd
setting CELL_LIB_DIR    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
setting SRAM_DIR        $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
setting SRAM_CELL       sky130_sram_1kbyte_1rw1r_32x256_8

setting TECH_LEF        $::PLATFORM_DIR/lef/sky130_fd_sc_hd.tlef
setting CELL_LEF        $::PLATFORM_DIR/lef/sky130_fd_sc_hd_merged.lef
setting SRAM_LEF        $::SRAM_DIR/lef/$::SRAM_CELL.lef

# Slow corner for setup, fast corner for hold. The SRAM has a typical
# view only, and the constraints derate it by 10% each way.
setting SLOW_LIB        $::CELL_LIB_DIR/sky130_fd_sc_hd__ss_100C_1v60.lib
setting FAST_LIB        $::CELL_LIB_DIR/sky130_fd_sc_hd__ff_n40C_1v95.lib
setting SRAM_LIB        $::SRAM_DIR/lib/${::SRAM_CELL}_TT_1p8V_25C.lib

setting DONT_USE        {*probe* *lpflow* *macro_sparecell* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}

# ---------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------

# Core size: from the netlist's area with scan twins, unless fixed here
setting CORE_UTILIZATION 0.45
setting CORE_ASPECT      1.5
setting CORE_WIDTH       ""
setting CORE_HEIGHT      ""
setting CORE_MARGIN      5.0
setting SITE             unithd
setting SITE_WIDTH       0.46
setting ROW_HEIGHT       2.72

# Macro field
setting MACRO_COLUMNS     5
setting MIN_CHANNEL       60.0
setting NORTH_BAND_SHARE  0.27
setting SOUTH_BAND_SHARE  0.22
setting MACRO_HALO        4.0

# The global router's tiles are 6.9 um tall. Macro top edges 0.8 um above a
# tile boundary routed on this kit; 2.5 and 3.6 um left overflow at the pins.
setting GCELL_PITCH       6.9
setting MACRO_TOP_OFFSET  0.8

# Taps
setting TAP_CELL          sky130_fd_sc_hd__tapvpwrvgnd_1
setting ENDCAP_CELL       sky130_fd_sc_hd__decap_3
setting TAP_DISTANCE      14

# ---------------------------------------------------------------
# Pins
# ---------------------------------------------------------------

setting PIN_LAYER_VERTICAL   met2
setting PIN_LAYER_HORIZONTAL met3
setting PIN_EDGE_SPARE       40.0

# ---------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------

setting POWER_NET        VPWR
setting GROUND_NET       VGND
setting RAIL_WIDTH       0.48
setting STRAP_WIDTH      1.6
setting SUPPLY_PIN_LENGTH 10.0
setting MET4_PITCH       27.14
setting MET4_OFFSET      13.57
setting MET5_PITCH       27.2
setting MET5_OFFSET      13.6

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------

setting SCAN_CHAINS      16
setting SCAN_ENABLE      scan_en
setting SCAN_IN          scan_in
setting SCAN_OUT         scan_out
setting SCAN_OUT_GATE    sky130_fd_sc_hd__and2_2

# A level that keeps another level's pins names that level's pin view: its
# scan ports then stay where the view has them, rather than moving under
# their chains' ends.
setting SCAN_PIN_VIEW    ""
setting TEST_MODE_PORT   test_mode

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------

setting SIGNAL_LAYERS    met1-met4
setting CLOCK_LAYERS     met3-met4
setting PLACE_DENSITY    0.60

# Slew kept in hand at placement, because test_mode's net is not repaired
# again after routing: its case analysis hides it from later repairs
setting SLEW_MARGIN      25

# Where power counts, placement and every timing repair give the slack
# beyond their target to power, and a recovery stage after the tree
# (flow/recover.tcl) gives back the rest. The tool's own options for it
# come from its power hook file.
setting POWER_RECOVERY   0

# Cells without logic, left out of the logic netlists
setting PHYSICAL_CELLS   {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__decap_*}

# ---------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------

# Groups of the kit's ordinary cells, every input on the group's tie cell.
# The kit's own spare-cell macro ties its gates inside the cell and has no
# pins that a metal change could join.
setting SPARE_CELLS        1
setting SPARE_PREFIX       spare_
setting SPARE_TIE          sky130_fd_sc_hd__conb_1
setting SPARE_GROUP        {flop0 sky130_fd_sc_hd__sdfrtp_1 flop1 sky130_fd_sc_hd__sdfrtp_1
                            nand2_0 sky130_fd_sc_hd__nand2_1 nand2_1 sky130_fd_sc_hd__nand2_1
                            nor2_0 sky130_fd_sc_hd__nor2_1 nor2_1 sky130_fd_sc_hd__nor2_1
                            and2 sky130_fd_sc_hd__and2_1 or2 sky130_fd_sc_hd__or2_1
                            xor2 sky130_fd_sc_hd__xor2_1 mux2 sky130_fd_sc_hd__mux2_1
                            inv_0 sky130_fd_sc_hd__inv_1 inv_1 sky130_fd_sc_hd__inv_1
                            buf sky130_fd_sc_hd__buf_2}
setting SPARE_SHARE        0.02
setting SPARE_REGION       250.0
setting SPARE_REACH        250.0
setting SPARE_REACH_TARGET 215.0
setting SPARE_BIN          20.0
setting SPARE_PITCH        40.0
setting SPARE_SERVED_RATIO 3.0
setting SPARE_CONTROL_UNITS  {u_controller.* u_load_engine.* u_store_engine.* u_address_unit.*}
setting SPARE_CONTROL_REACH  120.0
setting SPARE_CONTROL_TARGET 100.0
