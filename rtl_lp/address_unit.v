// ---------------------------------------------------------------
// address_unit.v : transform layer and group walk, issue and writeback
// ---------------------------------------------------------------

module address_unit (
    input  wire        clk,
    input  wire        rst_async_n,
    input  wire        rst_sync_n,
    input  wire        start,
    input  wire [2:0]  start_opcode,
    input  wire [2:0]  start_slot,
    input  wire        rand_valid,
    input  wire [4:0]  rand_start,
    output wire        issue,
    output wire [2:0]  slot,
    output wire [19:0] read_bank_address,
    output wire [7:0]  read_word_bank,
    output wire [7:0]  twiddle_address_first,
    output wire [7:0]  twiddle_address_second,
    output reg         write_enable,
    output reg  [31:0] write_address,
    output reg  [7:0]  write_select,
    output wire        butterfly_enable,
    output wire        mask_enable,
    output reg         inverse,
    output reg         done,
    output reg  [15:0] transform_cycles,
    output reg         transform_cycles_valid
);

    localparam OPCODE_NTT      = 3'd3;
    localparam OPCODE_INTT     = 3'd4;
    localparam LAST_LAYER      = 3'd6;
    localparam BARRIER_CYCLES  = 4'd8;
    localparam STAGES          = 8;

    // ---------------------------------------------------------------
    // Layer and group walk
    // ---------------------------------------------------------------

    reg        running;
    reg        issued_all;
    reg  [2:0] command_slot;
    reg  [2:0] layer;
    reg  [4:0] group_count;
    reg  [4:0] group_last;
    reg  [3:0] barrier;

    wire [4:0] group;
    wire [2:0] partner;
    wire       layer_end;
    wire       transform_end;

    assign slot          = command_slot;
    assign partner       = inverse ? layer : (LAST_LAYER - layer);
    assign group         = (group_count == 5'd0) ? rand_start : (group_last + 5'd1);
    assign layer_end     = (group_count == 5'd31);
    assign transform_end = layer_end & (layer == LAST_LAYER);

    // The next layer's first group waits until the last write of this
    // layer has been captured, so that no read meets a write.
    assign issue = running & ~issued_all & rand_valid & (barrier == 4'd0);

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            running      <= 1'b0;
            issued_all   <= 1'b0;
            inverse      <= 1'b0;
            command_slot <= 3'd0;
            layer        <= 3'd0;
            group_count  <= 5'd0;
            group_last   <= 5'd0;
            barrier      <= 4'd0;
        end else if (start && (start_opcode == OPCODE_NTT || start_opcode == OPCODE_INTT)) begin
            running      <= 1'b1;
            issued_all   <= 1'b0;
            inverse      <= (start_opcode == OPCODE_INTT);
            command_slot <= start_slot;
            layer        <= 3'd0;
            group_count  <= 5'd0;
            barrier      <= 4'd0;
        end else begin
            if (barrier != 4'd0) begin
                barrier <= barrier - 4'd1;
            end
            if (issue) begin
                group_last  <= group;
                group_count <= group_count + 5'd1;
                if (layer_end) begin
                    layer   <= layer + 3'd1;
                    barrier <= BARRIER_CYCLES;
                end
                if (transform_end) begin
                    issued_all <= 1'b1;
                end
            end
            if (done) begin
                running <= 1'b0;
            end
        end
    end

    // ---------------------------------------------------------------
    // Read side of the issued group
    // ---------------------------------------------------------------

    wire [7:0] read_bank_select_unused;

    address_group_map u_read_map (
        .group                  (group),
        .partner                (partner),
        .inverse                (inverse),
        .bank_address           (read_bank_address),
        .bank_select            (read_bank_select_unused),
        .word_bank              (read_word_bank),
        .twiddle_address_first  (twiddle_address_first),
        .twiddle_address_second (twiddle_address_second)
    );

    // ---------------------------------------------------------------
    // Groups in flight
    // ---------------------------------------------------------------

    // Stage k holds the group issued k edges ago. Groups never stop between
    // read and writeback, so the stages shift every cycle.
    reg  [STAGES-1:0]   stage_valid;
    reg  [STAGES-1:0]   stage_last;
    reg  [5*STAGES-1:0] stage_group;
    reg  [3*STAGES-1:0] stage_partner;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            stage_valid   <= {STAGES{1'b0}};
            stage_last    <= {STAGES{1'b0}};
            stage_group   <= {5*STAGES{1'b0}};
            stage_partner <= {3*STAGES{1'b0}};
        end else begin
            stage_valid   <= {stage_valid[STAGES-2:0], issue};
            stage_last    <= {stage_last[STAGES-2:0], issue & transform_end};
            stage_group   <= {stage_group[5*STAGES-6:0], group};
            stage_partner <= {stage_partner[3*STAGES-4:0], partner};
        end
    end

    // Butterfly stages run from the input register to the output register
    assign butterfly_enable = |stage_valid[STAGES-1:1];

    // The mask line moves a group's masks from its issue edge to the edge
    // before the butterflies sample them, and may hold at every other edge.
    assign mask_enable = issue | (|stage_valid[STAGES-2:0]);

    // ---------------------------------------------------------------
    // Writeback
    // ---------------------------------------------------------------

    wire [19:0] write_bank_address;
    wire [7:0]  write_bank_select;
    wire [7:0]  write_word_bank_unused;
    wire [7:0]  write_twiddle_first_unused;
    wire [7:0]  write_twiddle_second_unused;
    reg         write_last;

    address_group_map u_write_map (
        .group                  (stage_group[5*STAGES-1:5*STAGES-5]),
        .partner                (stage_partner[3*STAGES-1:3*STAGES-3]),
        .inverse                (inverse),
        .bank_address           (write_bank_address),
        .bank_select            (write_bank_select),
        .word_bank              (write_word_bank_unused),
        .twiddle_address_first  (write_twiddle_first_unused),
        .twiddle_address_second (write_twiddle_second_unused)
    );

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            write_enable  <= 1'b0;
            write_last    <= 1'b0;
            write_address <= 32'd0;
            write_select  <= 8'd0;
        end else begin
            write_enable  <= stage_valid[STAGES-1];
            write_last    <= stage_last[STAGES-1];
            write_address <= {command_slot, write_bank_address[19:15],
                              command_slot, write_bank_address[14:10],
                              command_slot, write_bank_address[9:5],
                              command_slot, write_bank_address[4:0]};
            write_select  <= write_bank_select;
        end
    end

    // ---------------------------------------------------------------
    // Completion and transform length
    // ---------------------------------------------------------------

    // The count runs from the first group's issue to the capture of the
    // last write, and stops at its top value.
    reg  [15:0] cycle_count;
    wire        first_issue;

    assign first_issue = issue & (layer == 3'd0) & (group_count == 5'd0);

    always @(posedge clk or negedge rst_async_n) begin
        if (!rst_async_n) begin
            cycle_count            <= 16'd0;
            done                   <= 1'b0;
            transform_cycles       <= 16'd0;
            transform_cycles_valid <= 1'b0;
        end else begin
            if (first_issue) begin
                cycle_count <= 16'd0;
            end else if (cycle_count != 16'hffff) begin
                cycle_count <= cycle_count + 16'd1;
            end
            done                   <= write_enable & write_last;
            transform_cycles_valid <= write_enable & write_last;
            if (write_enable && write_last) begin
                transform_cycles <= (cycle_count == 16'hffff) ? cycle_count : (cycle_count + 16'd1);
            end
        end
    end

endmodule
