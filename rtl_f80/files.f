# irsina_ntt_f80, the 80 MHz speed grade: the tile's units, with its own
# mask delay line, butterfly and top (rtl_f80/)
rtl/clock_gate.v
rtl/clock_mux.v
rtl/sync_2ff.v
rtl/sram_bank.v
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
rtl/mask_reduce.v
rtl_f80/mask_buffer.v
rtl/dom_and.v
rtl/dom_and_first.v
rtl/dom_lane.v
rtl/dom_converter.v
rtl/rand_buffer.v
rtl/address_group_map.v
rtl/address_unit.v
rtl/read_port.v
rtl/read_crossbar.v
rtl/write_crossbar.v
rtl/write_port.v
rtl/load_engine.v
rtl/load_share.v
rtl/store_engine.v
rtl/store_share.v
rtl_f80/irsina_ntt.v
