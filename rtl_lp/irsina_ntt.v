// ---------------------------------------------------------------
// irsina_ntt.v : masked NTT tile, top level of the 75 MHz low-power part
// ---------------------------------------------------------------

module irsina_ntt #(
    parameter NUM_BUTTERFLIES = 4,
    parameter NODE_ID         = 7'h21
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         load_valid,
    output wire         load_ready,
    input  wire [95:0]  load_data,
    output wire         store_valid,
    input  wire         store_ready,
    output wire [95:0]  store_data,
    input  wire         rand_valid,
    output wire         rand_ready,
    input  wire [255:0] rand_data,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         ring_in_valid,
    input  wire [7:0]   ring_in_data,
    output wire         ring_out_valid,
    output wire [7:0]   ring_out_data,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // The group's mask bits reach a register at its issue edge (edge 0),
    // mask_reduce gives the masks three edges later, and the butterflies
    // sample them at edge 8.
    localparam MASK_LATENCY = 3;
    localparam MASK_DEPTH   = 7 - MASK_LATENCY;

    // NUM_BUTTERFLIES is 2 or 4. This top builds 4, and irsina_ntt_b2
    // builds 2. Any other case names a module that does not exist, so
    // elaboration stops.
    generate
        if (NUM_BUTTERFLIES != 4) begin : g_unsupported
            if (NUM_BUTTERFLIES == 2) begin : g_other_top
                irsina_ntt_two_butterflies_build_is_irsina_ntt_b2 u_parameter_check ();
            end else begin : g_illegal
                irsina_ntt_supports_two_or_four_butterflies_only u_parameter_check ();
            end
        end
    endgenerate

    // Scan chains are stitched in the layout flow
    assign scan_out = 16'd0;

    // ---------------------------------------------------------------
    // Control ring, command sequencer and resets
    // ---------------------------------------------------------------

    wire        core_rst_async_n;
    wire        core_rst_sync_n;
    wire        start;
    wire [2:0]  start_opcode;
    wire [2:0]  start_slot;
    wire        done;
    wire [15:0] transform_cycles;
    wire        transform_cycles_valid;

    wire        load_done;
    wire        transform_done;
    wire        store_done;

    controller #(
        .NODE_ID (NODE_ID)
    ) u_controller (
        .core_clk               (core_clk),
        .core_rst_n             (core_rst_n),
        .ring_clk               (ring_clk),
        .ring_rst_n             (ring_rst_n),
        .test_mode              (test_mode),
        .ring_in_valid          (ring_in_valid),
        .ring_in_data           (ring_in_data),
        .ring_out_valid         (ring_out_valid),
        .ring_out_data          (ring_out_data),
        .core_rst_async_n       (core_rst_async_n),
        .core_rst_sync_n        (core_rst_sync_n),
        .start                  (start),
        .start_opcode           (start_opcode),
        .start_slot             (start_slot),
        .done                   (done),
        .transform_cycles       (transform_cycles),
        .transform_cycles_valid (transform_cycles_valid)
    );

    assign done = load_done | transform_done | store_done;

    // ---------------------------------------------------------------
    // Randomness port and masks
    // ---------------------------------------------------------------

    wire         random_valid;
    wire [255:0] random_beat;
    wire [191:0] mask_bits;
    wire         transform_issue;
    wire         store_advance;
    wire [95:0]  masks_reduced;
    wire [95:0]  masks_share0;
    wire [95:0]  masks_share1;
    wire         mask_enable;

    rand_buffer u_rand_buffer (
        .clk        (core_clk),
        .rst_n      (core_rst_async_n),
        .test_mode  (test_mode),
        .rand_valid (rand_valid),
        .rand_ready (rand_ready),
        .rand_data  (rand_data),
        .pop        (transform_issue | store_advance),
        .mask_enable (mask_enable),
        .head_valid (random_valid),
        .head_data  (random_beat),
        .mask_bits  (mask_bits)
    );

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_mask
            mask_reduce u_mask_reduce (
                .clk         (core_clk),
                .test_mode   (test_mode),
                .enable      (mask_enable),
                .random_bits (mask_bits[24*k+23:24*k]),
                .mask        (masks_reduced[12*k+11:12*k])
            );
        end
    endgenerate

    mask_buffer #(
        .DEPTH (MASK_DEPTH)
    ) u_mask_buffer (
        .clk              (core_clk),
        .masks_in         (masks_reduced),
        .masks_out_share0 (masks_share0),
        .masks_out_share1 (masks_share1)
    );

    // ---------------------------------------------------------------
    // Address unit and bank read port
    // ---------------------------------------------------------------

    wire [2:0]   transform_slot;
    wire [19:0]  transform_bank_address;
    wire [7:0]   transform_word_bank;
    wire [7:0]   transform_twiddle_first;
    wire [7:0]   transform_twiddle_second;
    wire         transform_write_enable;
    wire [31:0]  transform_write_address;
    wire [7:0]   transform_write_select;
    wire         butterfly_enable;
    wire         inverse;

    wire         store_read_issue;
    wire [3:0]   store_read_enable;
    wire [7:0]   store_read_address;
    wire [7:0]   store_word_bank;

    wire [3:0]   bank_read_enable;
    wire [31:0]  bank_read_address;
    wire         twiddle_read_enable;
    wire [7:0]   twiddle_address_first;
    wire [7:0]   twiddle_address_second;
    wire [7:0]   word_bank;

    address_unit u_address_unit (
        .clk                    (core_clk),
        .rst_async_n            (core_rst_async_n),
        .rst_sync_n             (core_rst_sync_n),
        .start                  (start),
        .start_opcode           (start_opcode),
        .start_slot             (start_slot),
        .rand_valid             (random_valid),
        .rand_start             (random_beat[196:192]),
        .issue                  (transform_issue),
        .slot                   (transform_slot),
        .read_bank_address      (transform_bank_address),
        .read_word_bank         (transform_word_bank),
        .twiddle_address_first  (transform_twiddle_first),
        .twiddle_address_second (transform_twiddle_second),
        .write_enable           (transform_write_enable),
        .write_address          (transform_write_address),
        .write_select           (transform_write_select),
        .butterfly_enable       (butterfly_enable),
        .mask_enable            (mask_enable),
        .inverse                (inverse),
        .done                   (transform_done),
        .transform_cycles       (transform_cycles),
        .transform_cycles_valid (transform_cycles_valid)
    );

    read_port u_read_port (
        .clk                      (core_clk),
        .rst_sync_n               (core_rst_sync_n),
        .transform_issue          (transform_issue),
        .transform_slot           (transform_slot),
        .transform_bank_address   (transform_bank_address),
        .transform_word_bank      (transform_word_bank),
        .transform_twiddle_first  (transform_twiddle_first),
        .transform_twiddle_second (transform_twiddle_second),
        .store_issue              (store_read_issue),
        .store_bank_enable        (store_read_enable),
        .store_bank_address       (store_read_address),
        .store_word_bank          (store_word_bank),
        .bank_read_enable         (bank_read_enable),
        .bank_read_address        (bank_read_address),
        .twiddle_read_enable      (twiddle_read_enable),
        .twiddle_address_first    (twiddle_address_first),
        .twiddle_address_second   (twiddle_address_second),
        .word_bank                (word_bank)
    );

    // ---------------------------------------------------------------
    // Load port and bank write port
    // ---------------------------------------------------------------

    wire         load_active;
    wire         load_capture;
    wire [3:0]   load_bank_enable;
    wire [7:0]   load_bank_address;
    wire [3:0]   load_lane_select;
    wire         load_twiddle_enable;
    wire [7:0]   load_twiddle_address;
    wire [31:0]  twiddle_write_data;

    wire [31:0]  load_word_low_share0;
    wire [31:0]  load_word_high_share0;
    wire [31:0]  load_word_low_share1;
    wire [31:0]  load_word_high_share1;

    wire [3:0]   bank_write_enable;
    wire [31:0]  bank_write_address;
    wire         twiddle_write_enable;
    wire [7:0]   twiddle_write_address;

    load_engine u_load_engine (
        .clk                   (core_clk),
        .rst_async_n           (core_rst_async_n),
        .rst_sync_n            (core_rst_sync_n),
        .test_mode             (test_mode),
        .start                 (start),
        .start_opcode          (start_opcode),
        .start_slot            (start_slot),
        .load_valid            (load_valid),
        .load_ready            (load_ready),
        .load_twiddle_data     (load_data[31:0]),
        .active                (load_active),
        .capture               (load_capture),
        .bank_write_enable     (load_bank_enable),
        .bank_write_address    (load_bank_address),
        .bank_lane_select      (load_lane_select),
        .twiddle_write_enable  (load_twiddle_enable),
        .twiddle_write_address (load_twiddle_address),
        .twiddle_write_data    (twiddle_write_data),
        .done                  (load_done)
    );

    load_share #(
        .GATED (0)
    ) u_load_share0 (
        .clk       (core_clk),
        .test_mode (test_mode),
        .capture   (load_capture),
        .lanes     ({load_data[83:72], load_data[59:48], load_data[35:24], load_data[11:0]}),
        .word_low  (load_word_low_share0),
        .word_high (load_word_high_share0)
    );

    load_share #(
        .GATED (0)
    ) u_load_share1 (
        .clk       (core_clk),
        .test_mode (test_mode),
        .capture   (load_capture),
        .lanes     ({load_data[95:84], load_data[71:60], load_data[47:36], load_data[23:12]}),
        .word_low  (load_word_low_share1),
        .word_high (load_word_high_share1)
    );

    write_port u_write_port (
        .load_active           (load_active),
        .load_bank_enable      (load_bank_enable),
        .load_bank_address     (load_bank_address),
        .load_twiddle_enable   (load_twiddle_enable),
        .load_twiddle_address  (load_twiddle_address),
        .transform_enable      (transform_write_enable),
        .transform_address     (transform_write_address),
        .bank_write_enable     (bank_write_enable),
        .bank_write_address    (bank_write_address),
        .twiddle_write_enable  (twiddle_write_enable),
        .twiddle_write_address (twiddle_write_address)
    );

    // ---------------------------------------------------------------
    // Twiddle banks
    // ---------------------------------------------------------------

    wire [31:0] twiddle_data_first;
    wire [31:0] twiddle_data_second;

    sram_bank u_twiddle_a (
        .clk           (core_clk),
        .test_mode     (test_mode),
        .write_enable  (twiddle_write_enable),
        .write_address (twiddle_write_address),
        .write_data    (twiddle_write_data),
        .read_enable   (twiddle_read_enable),
        .read_address  (twiddle_address_first),
        .read_data     (twiddle_data_first)
    );

    sram_bank u_twiddle_b (
        .clk           (core_clk),
        .test_mode     (test_mode),
        .write_enable  (twiddle_write_enable),
        .write_address (twiddle_write_address),
        .write_data    (twiddle_write_data),
        .read_enable   (twiddle_read_enable),
        .read_address  (twiddle_address_second),
        .read_data     (twiddle_data_second)
    );

    // ---------------------------------------------------------------
    // Share 0 coefficient banks and crossbars
    // ---------------------------------------------------------------

    wire [127:0] bank_read_data_share0;
    wire [127:0] bank_write_data_share0;
    wire [95:0]  words_share0;
    wire [47:0]  first_share0;
    wire [47:0]  second_share0;

    sram_bank u_coef_share0_bank0 (
        .clk           (core_clk),
        .test_mode     (test_mode),
        .write_enable  (bank_write_enable[0]),
        .write_address (bank_write_address[7:0]),
        .write_data    (bank_write_data_share0[31:0]),
        .read_enable   (bank_read_enable[0]),
        .read_address  (bank_read_address[7:0]),
        .read_data     (bank_read_data_share0[31:0])
    );

    sram_bank u_coef_share0_bank1 (
        .clk           (core_clk),
        .test_mode     (test_mode),
        .write_enable  (bank_write_enable[1]),
        .write_address (bank_write_address[15:8]),
        .write_data    (bank_write_data_share0[63:32]),
        .read_enable   (bank_read_enable[1]),
        .read_address  (bank_read_address[15:8]),
        .read_data     (bank_read_data_share0[63:32])
    );

    sram_bank u_coef_share0_bank2 (
        .clk           (core_clk),
        .test_mode     (test_mode),
        .write_enable  (bank_write_enable[2]),
        .write_address (bank_write_address[23:16]),
        .write_data    (bank_write_data_share0[95:64]),
        .read_enable   (bank_read_enable[2]),
        .read_address  (bank_read_address[23:16]),
        .read_data     (bank_read_data_share0[95:64])
    );

    sram_bank u_coef_share0_bank3 (
        .clk           (core_clk),
        .test_mode     (test_mode),
        .write_enable  (bank_write_enable[3]),
        .write_address (bank_write_address[31:24]),
        .write_data    (bank_write_data_share0[127:96]),
        .read_enable   (bank_read_enable[3]),
        .read_address  (bank_read_address[31:24]),
        .read_data     (bank_read_data_share0[127:96])
    );

    read_crossbar u_read_crossbar_share0 (
        .bank_read_data (bank_read_data_share0),
        .word_bank      (word_bank),
        .words          (words_share0)
    );

    write_crossbar u_write_crossbar_share0 (
        .first            (first_share0),
        .second           (second_share0),
        .transform_select (transform_write_select),
        .load_active      (load_active),
        .load_lane_select (load_lane_select),
        .load_word_low    (load_word_low_share0),
        .load_word_high   (load_word_high_share0),
        .bank_write_data  (bank_write_data_share0)
    );

    // ---------------------------------------------------------------
    // Share 1 coefficient banks and crossbars
    // ---------------------------------------------------------------

    wire [127:0] bank_read_data_share1;
    wire [127:0] bank_write_data_share1;
    wire [95:0]  words_share1;
    wire [47:0]  first_share1;
    wire [47:0]  second_share1;

    sram_bank u_coef_share1_bank0 (
        .clk           (core_clk),
        .test_mode     (test_mode),
        .write_enable  (bank_write_enable[0]),
        .write_address (bank_write_address[7:0]),
        .write_data    (bank_write_data_share1[31:0]),
        .read_enable   (bank_read_enable[0]),
        .read_address  (bank_read_address[7:0]),
        .read_data     (bank_read_data_share1[31:0])
    );

    sram_bank u_coef_share1_bank1 (
        .clk           (core_clk),
        .test_mode     (test_mode),
        .write_enable  (bank_write_enable[1]),
        .write_address (bank_write_address[15:8]),
        .write_data    (bank_write_data_share1[63:32]),
        .read_enable   (bank_read_enable[1]),
        .read_address  (bank_read_address[15:8]),
        .read_data     (bank_read_data_share1[63:32])
    );

    sram_bank u_coef_share1_bank2 (
        .clk           (core_clk),
        .test_mode     (test_mode),
        .write_enable  (bank_write_enable[2]),
        .write_address (bank_write_address[23:16]),
        .write_data    (bank_write_data_share1[95:64]),
        .read_enable   (bank_read_enable[2]),
        .read_address  (bank_read_address[23:16]),
        .read_data     (bank_read_data_share1[95:64])
    );

    sram_bank u_coef_share1_bank3 (
        .clk           (core_clk),
        .test_mode     (test_mode),
        .write_enable  (bank_write_enable[3]),
        .write_address (bank_write_address[31:24]),
        .write_data    (bank_write_data_share1[127:96]),
        .read_enable   (bank_read_enable[3]),
        .read_address  (bank_read_address[31:24]),
        .read_data     (bank_read_data_share1[127:96])
    );

    read_crossbar u_read_crossbar_share1 (
        .bank_read_data (bank_read_data_share1),
        .word_bank      (word_bank),
        .words          (words_share1)
    );

    write_crossbar u_write_crossbar_share1 (
        .first            (first_share1),
        .second           (second_share1),
        .transform_select (transform_write_select),
        .load_active      (load_active),
        .load_lane_select (load_lane_select),
        .load_word_low    (load_word_low_share1),
        .load_word_high   (load_word_high_share1),
        .bank_write_data  (bank_write_data_share1)
    );

    // ---------------------------------------------------------------
    // Butterflies
    // ---------------------------------------------------------------

    // Butterfly j works on word pair j / 2 and coefficient half j % 2.
    // Crossbar word 2p is the top word of pair p and word 2p + 1 its bottom.
    wire [63:0] twiddle_data;

    assign twiddle_data = {twiddle_data_second, twiddle_data_first};

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : g_butterfly
            localparam TOP    = 48 * (j / 2) + 12 * (j % 2);
            localparam BOTTOM = TOP + 24;
            localparam WORD   = 32 * (j / 2);

            butterfly u_butterfly (
                .clk                (core_clk),
                .test_mode          (test_mode),
                .enable             (butterfly_enable),
                .inverse            (inverse),
                .a_share0           (words_share0[TOP+11:TOP]),
                .b_share0           (words_share0[BOTTOM+11:BOTTOM]),
                .a_share1           (words_share1[TOP+11:TOP]),
                .b_share1           (words_share1[BOTTOM+11:BOTTOM]),
                .twiddle            (twiddle_data[WORD+11:WORD]),
                .twiddle_constant   (twiddle_data[WORD+31:WORD+16]),
                .mask_first_share0  (masks_share0[24*j+11:24*j]),
                .mask_second_share0 (masks_share0[24*j+23:24*j+12]),
                .mask_first_share1  (masks_share1[24*j+11:24*j]),
                .mask_second_share1 (masks_share1[24*j+23:24*j+12]),
                .first_share0       (first_share0[12*j+11:12*j]),
                .second_share0      (second_share0[12*j+11:12*j]),
                .first_share1       (first_share1[12*j+11:12*j]),
                .second_share1      (second_share1[12*j+11:12*j])
            );
        end
    endgenerate

    // ---------------------------------------------------------------
    // Store path
    // ---------------------------------------------------------------

    wire         store_capture;
    wire [1:0]   store_capture_entry;
    wire [1:0]   store_head_entry;
    wire         converter_in_valid;
    wire         converter_out_valid;
    wire [47:0]  converter_in_share0;
    wire [47:0]  converter_in_share1;
    wire [47:0]  converter_out_share0;
    wire [47:0]  converter_out_share1;
    wire         store_output_load;
    wire         store_output_from_skid;
    wire         store_skid_load;
    wire [47:0]  store_data_share0;
    wire [47:0]  store_data_share1;

    store_engine u_store_engine (
        .clk                 (core_clk),
        .rst_async_n         (core_rst_async_n),
        .rst_sync_n          (core_rst_sync_n),
        .start               (start),
        .start_opcode        (start_opcode),
        .start_slot          (start_slot),
        .rand_valid          (random_valid),
        .store_ready         (store_ready),
        .store_valid         (store_valid),
        .read_issue          (store_read_issue),
        .read_bank_enable    (store_read_enable),
        .read_bank_address   (store_read_address),
        .read_word_bank      (store_word_bank),
        .capture             (store_capture),
        .capture_entry       (store_capture_entry),
        .head_entry          (store_head_entry),
        .advance             (store_advance),
        .converter_in_valid  (converter_in_valid),
        .converter_out_valid (converter_out_valid),
        .output_load         (store_output_load),
        .output_from_skid    (store_output_from_skid),
        .skid_load           (store_skid_load),
        .done                (store_done)
    );

    store_share #(
        .GATED (0)
    ) u_store_share0 (
        .clk              (core_clk),
        .test_mode        (test_mode),
        .read_words       (words_share0[47:0]),
        .capture          (store_capture),
        .capture_entry    (store_capture_entry),
        .head_entry       (store_head_entry),
        .converter_input  (converter_in_share0),
        .converter_output (converter_out_share0),
        .output_load      (store_output_load),
        .output_from_skid (store_output_from_skid),
        .skid_load        (store_skid_load),
        .store_data       (store_data_share0)
    );

    store_share #(
        .GATED (1)
    ) u_store_share1 (
        .clk              (core_clk),
        .test_mode        (test_mode),
        .read_words       (words_share1[47:0]),
        .capture          (store_capture),
        .capture_entry    (store_capture_entry),
        .head_entry       (store_head_entry),
        .converter_input  (converter_in_share1),
        .converter_output (converter_out_share1),
        .output_load      (store_output_load),
        .output_from_skid (store_output_from_skid),
        .skid_load        (store_skid_load),
        .store_data       (store_data_share1)
    );

    dom_converter u_dom_converter (
        .clk        (core_clk),
        .rst_n      (core_rst_async_n),
        .test_mode  (test_mode),
        .advance    (store_advance),
        .in_valid   (converter_in_valid),
        .in_share0  (converter_in_share0),
        .in_share1  (converter_in_share1),
        .fresh      (random_beat[195:0]),
        .out_valid  (converter_out_valid),
        .out_share0 (converter_out_share0),
        .out_share1 (converter_out_share1)
    );

    // Store lanes: share 0 in bits [11:0], share 1 in bits [23:12]
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_store_lane
            assign store_data[24*k+11:24*k]    = store_data_share0[12*k+11:12*k];
            assign store_data[24*k+23:24*k+12] = store_data_share1[12*k+11:12*k];
        end
    endgenerate

endmodule
