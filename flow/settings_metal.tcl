# ---------------------------------------------------------------
# settings_metal.tcl : the metal-only change and its settings
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Databases
# ---------------------------------------------------------------

setting METAL_INPUT      $::LAYOUT_DIR/eco.odb
setting METAL_SLOW_SPEF  $::LAYOUT_DIR/eco.slow.spef
setting METAL_FAST_SPEF  $::LAYOUT_DIR/eco.fast.spef
setting METAL_CHAINS_IN  $::LAYOUT_DIR/scan_chains.txt
setting METAL_CHAINS_OUT $::LAYOUT_DIR/metal_scan_chains.txt

# edit changes and routes the ECO revision; timing judges the extracted
# result in every mode.
setting METAL_STEP       edit

# ---------------------------------------------------------------
# The change
# ---------------------------------------------------------------

# Nets of the released netlist that the change reads or replaces, by the
# register pin on them
setting METAL_EXISTING_NETS {
    done          {u_load_engine.done Q}
    running       {u_load_engine.running Q}
    twiddle_mode  {u_load_engine.twiddle_mode Q}
    own_frame     {u_controller.u_ring_node.own_frame Q}
    opcode_known  {u_controller.u_ring_node.opcode_known Q}
    opcode_0      {u_controller.u_ring_node.opcode[0] Q}
    opcode_1      {u_controller.u_ring_node.opcode[1] Q}
    opcode_2      {u_controller.u_ring_node.opcode[2] Q}
    position_0    {u_controller.u_ring_node.stage_position[0] Q}
    position_1    {u_controller.u_ring_node.stage_position[1] Q}
    position_2    {u_controller.u_ring_node.stage_position[2] Q}
    flags_bit6_old {u_controller.u_ring_node.out_data[6] D}
    core_reset    {u_load_engine.done RESET_B}
    ring_reset    {u_controller.u_ring_node.out_data[6] RESET_B}
}

# out_data[6] reads bit 6 of the STATUS flags byte, which the released
# logic holds at 0, in place of its old input.
setting METAL_CHANGED_REGISTER       u_controller.u_ring_node.out_data[6]
setting METAL_CHANGED_REGISTER_NET   flags_bit6
setting METAL_CHANGED_REGISTER_INPUT flags_bit6_merge

# The change in the spare cells' types, in the order the spares are
# chosen. The flag: when twiddle_mode is set it takes
# (done | flag) & ~running, else it holds. Bit 6 of the reply is the
# synchronized flag in a STATUS reply's flags byte: own_frame,
# opcode_known, opcode 6 and stage position 2.
setting METAL_CELLS {
    {flag_set_n        nor2  {A done B twiddles_loaded Y flag_set_n}}
    {flag_hold         nor2  {A running B flag_set_n Y flag_hold}}
    {flag_next         mux2  {A0 twiddles_loaded A1 flag_hold S twiddle_mode X flag_next}}
    {flag              flop  {D flag_next Q twiddles_loaded} core}
    {own_known_n       nand2 {A own_frame B opcode_known Y own_known_n}}
    {opcode_high_n     nand2 {A opcode_2 B opcode_1 Y opcode_high_n}}
    {status_request    nor2  {A own_known_n B opcode_high_n Y status_request}}
    {low_bits_clear    nor2  {A opcode_0 B position_2 Y low_bits_clear}}
    {status_partial    and2  {A status_request B low_bits_clear X status_partial}}
    {flag_position     and2  {A position_1 B twiddles_loaded_ring X flag_position}}
    {flag_in_byte      mux2  {A0 flag_position S position_0 X flag_in_byte}}
    {flags_bit6_new    and2  {A status_partial B flag_in_byte X flags_bit6_new}}
    {flags_bit6_merge  or2   {A flags_bit6_old B flags_bit6_new X flags_bit6}}
    {sync              flop_pair {D twiddles_loaded Q_first twiddles_loaded_first Q_second twiddles_loaded_ring} ring}
}

# Nets named as the patched RTL names the registers that drive them
setting METAL_NET_NAMES {
    twiddles_loaded       u_load_engine.twiddles_loaded
    twiddles_loaded_first u_controller.u_twiddles_loaded_sync.first_stage
    twiddles_loaded_ring  u_controller.u_twiddles_loaded_sync.second_stage
}

# Used flops by scan chain class, each group in chain order
setting METAL_SCAN_GROUPS {
    {public {flag}}
    {ring   {sync_first sync_second}}
}

# ---------------------------------------------------------------
# Choices
# ---------------------------------------------------------------

# Nets with more pins than this (resets, scan enables) do not pull a
# spare towards them.
setting METAL_REFERENCE_FANOUT 20

# A leaf at more than this slew at ss before the change is passed over,
# so the new sink leaves it within the 0.25 ns clock-path limit.
setting METAL_LEAF_SLEW        0.20

# Registers whose clock path a new flop's leaf must share, delay cells and
# all: the flag's launching registers, and the register it feeds in the
# ring domain
setting METAL_CLOCK_REFERENCE {
    core u_load_engine.done
    ring u_controller.u_ring_node.out_data[6]
}

# The constraints' transition limit on data pins, held on every pin of a
# touched net
setting METAL_MAX_SLEW         0.75

# Setup slack that the change may cost in any mode, in ns
setting METAL_SLACK_TOLERANCE  0.002
