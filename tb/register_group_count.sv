// ---------------------------------------------------------------
// register_group_count.sv : idle edges of the register groups
// ---------------------------------------------------------------

module reg_group_count #(
    parameter string NAME  = "group",
    parameter int    FLOPS = 1,
    parameter int    WIDTH = 1
) (
    input wire             clk,
    input wire             enable,
    input wire [WIDTH-1:0] value
);

    longint cycles    = 0;
    longint idle      = 0;
    longint unchanged = 0;
    logic [WIDTH-1:0] previous;
    bit               seen = 0;

    // Sampled before the edge's updates, so enable is the value this edge loads with
    always @(posedge clk) begin
        cycles <= cycles + 1;
        if (enable !== 1'b1)
            idle <= idle + 1;
        if (seen && value === previous)
            unchanged <= unchanged + 1;
        previous <= value;
        seen     <= 1;
    end

    final
        $display("REG_GROUP %s flops=%0d cycles=%0d idle=%0d unchanged=%0d", NAME, FLOPS, cycles, idle, unchanged);

endmodule


bind irsina_ntt reg_group_count #(.NAME("rand_buffer.entry_data_0"), .FLOPS(256), .WIDTH(256)) u_count_rand_entry0 (
    .clk(core_clk), .enable(u_rand_buffer.rand_ready & ~u_rand_buffer.tail), .value(u_rand_buffer.entry_data_0));
bind irsina_ntt reg_group_count #(.NAME("rand_buffer.entry_data_1"), .FLOPS(256), .WIDTH(256)) u_count_rand_entry1 (
    .clk(core_clk), .enable(u_rand_buffer.rand_ready & u_rand_buffer.tail), .value(u_rand_buffer.entry_data_1));
bind irsina_ntt reg_group_count #(.NAME("rand_buffer.mask_bits"), .FLOPS(192), .WIDTH(192)) u_count_mask_bits (
    .clk(core_clk), .enable(1'b1), .value(u_rand_buffer.mask_bits));
bind irsina_ntt reg_group_count #(.NAME("rand_buffer.flags"), .FLOPS(4), .WIDTH(4)) u_count_rand_flags (
    .clk(core_clk), .enable(1'b1), .value({u_rand_buffer.full, u_rand_buffer.head, u_rand_buffer.rand_ready}));

// Mask line, and the cycles in which it carries an issued group's masks
bind irsina_ntt reg_group_count #(.NAME("mask_reduce x8"), .FLOPS(408), .WIDTH(408)) u_count_mask_reduce (
    .clk(core_clk), .enable(1'b1),
    .value({g_mask[0].u_mask_reduce.quotient, g_mask[0].u_mask_reduce.random_low, g_mask[0].u_mask_reduce.remainder, g_mask[0].u_mask_reduce.mask_output,
            g_mask[1].u_mask_reduce.quotient, g_mask[1].u_mask_reduce.random_low, g_mask[1].u_mask_reduce.remainder, g_mask[1].u_mask_reduce.mask_output,
            g_mask[2].u_mask_reduce.quotient, g_mask[2].u_mask_reduce.random_low, g_mask[2].u_mask_reduce.remainder, g_mask[2].u_mask_reduce.mask_output,
            g_mask[3].u_mask_reduce.quotient, g_mask[3].u_mask_reduce.random_low, g_mask[3].u_mask_reduce.remainder, g_mask[3].u_mask_reduce.mask_output,
            g_mask[4].u_mask_reduce.quotient, g_mask[4].u_mask_reduce.random_low, g_mask[4].u_mask_reduce.remainder, g_mask[4].u_mask_reduce.mask_output,
            g_mask[5].u_mask_reduce.quotient, g_mask[5].u_mask_reduce.random_low, g_mask[5].u_mask_reduce.remainder, g_mask[5].u_mask_reduce.mask_output,
            g_mask[6].u_mask_reduce.quotient, g_mask[6].u_mask_reduce.random_low, g_mask[6].u_mask_reduce.remainder, g_mask[6].u_mask_reduce.mask_output,
            g_mask[7].u_mask_reduce.quotient, g_mask[7].u_mask_reduce.random_low, g_mask[7].u_mask_reduce.remainder, g_mask[7].u_mask_reduce.mask_output}));
bind irsina_ntt reg_group_count #(.NAME("mask_buffer"), .FLOPS(480), .WIDTH(480)) u_count_mask_buffer (
    .clk(core_clk), .enable(1'b1),
    .value({u_mask_buffer.g_stage[0].masks, u_mask_buffer.g_stage[1].masks, u_mask_buffer.g_stage[2].masks,
            u_mask_buffer.last_share0, u_mask_buffer.last_share1}));
bind irsina_ntt reg_group_count #(.NAME("mask line, group in flight (issue | stage_valid[6:0])"), .FLOPS(1080), .WIDTH(1)) u_count_mask_line_flight (
    .clk(core_clk), .enable(transform_issue | (|u_address_unit.stage_valid[6:0])), .value(1'b0));

// Address unit
bind irsina_ntt reg_group_count #(.NAME("address_unit.walk"), .FLOPS(23), .WIDTH(23)) u_count_walk (
    .clk(core_clk),
    .enable(~core_rst_sync_n | (start & (start_opcode == 3'd3 || start_opcode == 3'd4)) | (u_address_unit.barrier != 4'd0) | transform_issue | transform_done),
    .value({u_address_unit.running, u_address_unit.issued_all, u_address_unit.inverse, u_address_unit.command_slot, u_address_unit.layer,
            u_address_unit.group_count, u_address_unit.group_last, u_address_unit.barrier}));
bind irsina_ntt reg_group_count #(.NAME("address_unit.stages"), .FLOPS(80), .WIDTH(80)) u_count_stages (
    .clk(core_clk), .enable(1'b1),
    .value({u_address_unit.stage_valid, u_address_unit.stage_last, u_address_unit.stage_group, u_address_unit.stage_partner}));
bind irsina_ntt reg_group_count #(.NAME("address_unit.writeback"), .FLOPS(42), .WIDTH(42)) u_count_writeback (
    .clk(core_clk), .enable(1'b1),
    .value({u_address_unit.write_enable, u_address_unit.write_last, u_address_unit.write_address, u_address_unit.write_select}));
bind irsina_ntt reg_group_count #(.NAME("address_unit.cycle_count"), .FLOPS(16), .WIDTH(16)) u_count_cycle_count (
    .clk(core_clk), .enable(u_address_unit.first_issue | (u_address_unit.cycle_count != 16'hffff)), .value(u_address_unit.cycle_count));
bind irsina_ntt reg_group_count #(.NAME("address_unit.transform_cycles"), .FLOPS(16), .WIDTH(16)) u_count_transform_cycles (
    .clk(core_clk), .enable(u_address_unit.write_enable & u_address_unit.write_last), .value(u_address_unit.transform_cycles));

// Read port
bind irsina_ntt reg_group_count #(.NAME("read_port.address+issue_word_bank"), .FLOPS(40), .WIDTH(40)) u_count_read_address (
    .clk(core_clk), .enable(~core_rst_sync_n | transform_issue | store_read_issue),
    .value({u_read_port.bank_read_address, u_read_port.issue_word_bank}));
bind irsina_ntt reg_group_count #(.NAME("read_port.twiddle_address"), .FLOPS(16), .WIDTH(16)) u_count_read_twiddle (
    .clk(core_clk), .enable(~core_rst_sync_n | transform_issue),
    .value({u_read_port.twiddle_address_first, u_read_port.twiddle_address_second}));
bind irsina_ntt reg_group_count #(.NAME("read_port.enables+word_bank"), .FLOPS(13), .WIDTH(13)) u_count_read_enables (
    .clk(core_clk), .enable(1'b1),
    .value({u_read_port.bank_read_enable, u_read_port.twiddle_read_enable, u_read_port.word_bank}));

// Load path
bind irsina_ntt reg_group_count #(.NAME("load_share0.data"), .FLOPS(48), .WIDTH(48)) u_count_load_share0 (
    .clk(core_clk), .enable(load_capture), .value(u_load_share0.data));
bind irsina_ntt reg_group_count #(.NAME("load_share1.data"), .FLOPS(48), .WIDTH(48)) u_count_load_share1 (
    .clk(core_clk), .enable(load_capture), .value(u_load_share1.data));
bind irsina_ntt reg_group_count #(.NAME("load_engine.twiddle_write_data"), .FLOPS(32), .WIDTH(32)) u_count_twiddle_data (
    .clk(core_clk), .enable(u_load_engine.load_ready & u_load_engine.twiddle_mode), .value(u_load_engine.twiddle_write_data));
bind irsina_ntt reg_group_count #(.NAME("load_engine.command"), .FLOPS(16), .WIDTH(16)) u_count_load_command (
    .clk(core_clk),
    .enable(~core_rst_sync_n | (start & (start_opcode == 3'd1 || start_opcode == 3'd2)) | (u_load_engine.valid_sampled & u_load_engine.ready_sampled)),
    .value({u_load_engine.running, u_load_engine.twiddle_mode, u_load_engine.slot, u_load_engine.written, u_load_engine.first_bank}));

// Store path
bind irsina_ntt reg_group_count #(.NAME("store_share0.entry_0"), .FLOPS(48), .WIDTH(48)) u_count_s0_entry0 (
    .clk(core_clk), .enable(store_capture & (store_capture_entry == 2'd0)), .value(u_store_share0.entry_0));
bind irsina_ntt reg_group_count #(.NAME("store_share0.entry_1"), .FLOPS(48), .WIDTH(48)) u_count_s0_entry1 (
    .clk(core_clk), .enable(store_capture & (store_capture_entry == 2'd1)), .value(u_store_share0.entry_1));
bind irsina_ntt reg_group_count #(.NAME("store_share0.entry_2"), .FLOPS(48), .WIDTH(48)) u_count_s0_entry2 (
    .clk(core_clk), .enable(store_capture & (store_capture_entry == 2'd2)), .value(u_store_share0.entry_2));
bind irsina_ntt reg_group_count #(.NAME("store_share0.skid"), .FLOPS(48), .WIDTH(48)) u_count_s0_skid (
    .clk(core_clk), .enable(store_skid_load), .value(u_store_share0.skid));
bind irsina_ntt reg_group_count #(.NAME("store_share0.store_data"), .FLOPS(48), .WIDTH(48)) u_count_s0_data (
    .clk(core_clk), .enable(store_output_load), .value(u_store_share0.store_data));
bind irsina_ntt reg_group_count #(.NAME("store_share1.entry_0"), .FLOPS(48), .WIDTH(48)) u_count_s1_entry0 (
    .clk(core_clk), .enable(store_capture & (store_capture_entry == 2'd0)), .value(u_store_share1.entry_0));
bind irsina_ntt reg_group_count #(.NAME("store_share1.entry_1"), .FLOPS(48), .WIDTH(48)) u_count_s1_entry1 (
    .clk(core_clk), .enable(store_capture & (store_capture_entry == 2'd1)), .value(u_store_share1.entry_1));
bind irsina_ntt reg_group_count #(.NAME("store_share1.entry_2"), .FLOPS(48), .WIDTH(48)) u_count_s1_entry2 (
    .clk(core_clk), .enable(store_capture & (store_capture_entry == 2'd2)), .value(u_store_share1.entry_2));
bind irsina_ntt reg_group_count #(.NAME("store_share1.skid"), .FLOPS(48), .WIDTH(48)) u_count_s1_skid (
    .clk(core_clk), .enable(store_skid_load), .value(u_store_share1.skid));
bind irsina_ntt reg_group_count #(.NAME("store_share1.store_data"), .FLOPS(48), .WIDTH(48)) u_count_s1_data (
    .clk(core_clk), .enable(store_output_load), .value(u_store_share1.store_data));

// Already gated units, for reference
bind irsina_ntt reg_group_count #(.NAME("butterfly x4 (gated, butterfly_enable)"), .FLOPS(1), .WIDTH(1)) u_count_butterfly (
    .clk(core_clk), .enable(butterfly_enable), .value(1'b0));
bind irsina_ntt reg_group_count #(.NAME("dom_converter (gated, advance)"), .FLOPS(1), .WIDTH(1)) u_count_converter (
    .clk(core_clk), .enable(store_advance), .value(1'b0));

// Status crossing, core side
bind irsina_ntt reg_group_count #(.NAME("status_hold.cycles_staged"), .FLOPS(16), .WIDTH(16)) u_count_staged (
    .clk(core_clk), .enable(transform_cycles_valid), .value(u_controller.u_status_hold.cycles_staged));
bind irsina_ntt reg_group_count #(.NAME("status_hold.cycles_held"), .FLOPS(16), .WIDTH(16)) u_count_held (
    .clk(core_clk), .enable(~core_rst_sync_n | u_controller.u_status_hold.staged_valid), .value(u_controller.u_status_hold.cycles_held));
