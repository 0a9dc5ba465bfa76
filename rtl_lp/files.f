# irsina_ntt_lp, the 75 MHz low-power part: the speed grade's units, with its own
# bank wrapper, top and clock-gated register groups (rtl_lp/)
rtl/clock_gate.v
rtl/clock_mux.v
rtl/sync_2ff.v
rtl_lp/sram_bank.v
rtl/reset_sync.v
rtl/command_request.v
rtl/ring_node.v
rtl/status_copy.v
rtl/status_hold.v
rtl/sequencer.v
rtl/controller.v
rtl/mod_add.v
rtl/mod_subtract.v
rtl/butterfly_share.v
rtl_f80/butterfly.v
rtl_lp/mask_reduce.v
rtl_f80/mask_buffer.v
rtl/dom_and.v
rtl/dom_and_first.v
rtl/dom_lane.v
rtl/dom_converter.v
rtl_lp/rand_buffer.v
rtl/address_group_map.v
rtl_lp/address_unit.v
rtl/read_port.v
rtl/read_crossbar.v
rtl/write_crossbar.v
rtl/write_port.v
rtl_lp/load_engine.v
rtl_lp/load_share.v
rtl/store_engine.v
rtl_lp/store_share.v
rtl_lp/irsina_ntt.v
