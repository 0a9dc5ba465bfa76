// ---------------------------------------------------------------
// ring_node.v : ring forwarding, request parsing and replies
// ---------------------------------------------------------------

module ring_node #(
    parameter NODE_ID = 7'h21
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [7:0]  in_data,
    output reg         out_valid,
    output reg  [7:0]  out_data,
    input  wire        core_in_reset,
    input  wire [1:0]  queue_count,
    input  wire [15:0] cycle_count,
    output wire        count_hold,
    input  wire        crossing_rest,
    input  wire        crossing_outstanding,
    output wire        launch,
    output wire [2:0]  launch_opcode,
    output wire [2:0]  launch_slot
);

    localparam OPCODE_LOAD_TWIDDLE = 3'd2;
    localparam OPCODE_STATUS       = 3'd6;

    localparam RESULT_ACCEPTED = 8'h01;
    localparam RESULT_BUSY     = 8'h02;
    localparam RESULT_RESET    = 8'h03;
    localparam RESULT_BAD      = 8'h04;

    reg        armed;
    reg        stage_valid;
    reg  [7:0] stage_data;
    reg  [2:0] stage_position;

    reg        own_frame;
    reg  [2:0] opcode;
    reg        opcode_known;
    reg  [2:0] slot;
    reg        slot_small;

    reg        busy_previous;
    reg        refused;
    reg        aborted;
    reg        bad;

    wire       header_own;
    wire       status_request;
    wire       command_request;
    wire       command_legal;
    wire       queue_full;
    wire       decide;
    wire       status_flags;
    wire [7:0] result;
    wire [7:0] flags;
    wire [7:0] reply;

    wire       refuse_busy;
    wire       refuse_reset;
    wire       refuse_bad;
    wire       abort_seen;

    // ---------------------------------------------------------------
    // Input stage
    // ---------------------------------------------------------------

    // After reset nothing is taken until an idle cycle has been seen, so
    // a frame cut by the reset is dropped whole.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed          <= 1'b0;
            stage_valid    <= 1'b0;
            stage_data     <= 8'd0;
            stage_position <= 3'd0;
        end else begin
            if (!in_valid) begin
                armed <= 1'b1;
            end
            stage_valid <= in_valid & armed;
            if (in_valid) begin
                stage_data <= in_data;
            end
            if (in_valid && armed) begin
                if (!stage_valid) begin
                    stage_position <= 3'd0;
                end else if (stage_position != 3'd7) begin
                    stage_position <= stage_position + 3'd1;
                end
            end
        end
    end

    // ---------------------------------------------------------------
    // Request fields
    // ---------------------------------------------------------------

    assign header_own = (stage_data == {1'b0, NODE_ID});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            own_frame    <= 1'b0;
            opcode       <= 3'd0;
            opcode_known <= 1'b0;
            slot         <= 3'd0;
            slot_small   <= 1'b0;
        end else if (stage_valid) begin
            case (stage_position)
                3'd0: begin
                    own_frame <= header_own;
                end
                3'd1: begin
                    opcode       <= stage_data[2:0];
                    opcode_known <= (stage_data[7:3] == 5'd0) & (stage_data[2:0] != 3'd0) & (stage_data[2:0] != 3'd7);
                end
                3'd2: begin
                    slot       <= stage_data[2:0];
                    slot_small <= (stage_data[7:3] == 5'd0);
                end
                default: begin
                end
            endcase
        end
    end

    assign status_request  = opcode_known & (opcode == OPCODE_STATUS);
    assign command_request = opcode_known & (opcode != OPCODE_STATUS);
    assign command_legal   = command_request & slot_small & ((opcode != OPCODE_LOAD_TWIDDLE) | (slot == 3'd0));

    // ---------------------------------------------------------------
    // Command decision
    // ---------------------------------------------------------------

    assign queue_full = queue_count[1];
    assign decide     = stage_valid & own_frame & (stage_position == 3'd3) & ~status_request;

    assign refuse_bad   = decide & ~command_legal;
    assign refuse_reset = decide & command_legal & core_in_reset;
    assign refuse_busy  = decide & command_legal & ~core_in_reset & (~crossing_rest | queue_full);
    assign launch       = decide & command_legal & ~core_in_reset & crossing_rest & ~queue_full;

    assign launch_opcode = opcode;
    assign launch_slot   = slot;

    assign result = refuse_bad   ? RESULT_BAD   :
                    refuse_reset ? RESULT_RESET :
                    refuse_busy  ? RESULT_BUSY  :
                                   RESULT_ACCEPTED;

    // ---------------------------------------------------------------
    // Sticky flags
    // ---------------------------------------------------------------

    // A core reset counts as an abort when the core held a command or a
    // command was still crossing. The count is read a cycle late because
    // it may drop in the same cycle as the abort flag rises.
    assign abort_seen = core_in_reset & (busy_previous | crossing_outstanding);

    // A flags byte on its way out clears what it carries, and an event in
    // the same cycle sets its flag again.
    assign status_flags = stage_valid & own_frame & (stage_position == 3'd2) & status_request;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_previous <= 1'b0;
            refused       <= 1'b0;
            aborted       <= 1'b0;
            bad           <= 1'b0;
        end else begin
            busy_previous <= (queue_count != 2'd0);
            refused       <= refuse_busy | refuse_reset | (refused & ~status_flags);
            aborted       <= refuse_reset | abort_seen | (aborted & ~status_flags);
            bad           <= refuse_bad | (bad & ~status_flags);
        end
    end

    assign flags = {2'b00, core_in_reset, bad, aborted, refused, queue_full, queue_count != 2'd0};

    // ---------------------------------------------------------------
    // Output stage
    // ---------------------------------------------------------------

    // The count copy holds still between its two reply bytes
    assign count_hold = stage_valid & own_frame & (stage_position == 3'd4) & status_request;

    assign reply = (stage_position == 3'd0) ? (header_own ? {1'b1, NODE_ID} : stage_data) :
                   ~own_frame               ? stage_data :
                   (stage_position == 3'd1) ? stage_data :
                   (stage_position == 3'd2) ? (status_request ? flags : stage_data) :
                   (stage_position == 3'd3) ? (status_request ? {6'd0, queue_count} : result) :
                   (stage_position == 3'd4) ? (status_request ? cycle_count[15:8] : stage_data) :
                   (stage_position == 3'd5) ? (status_request ? cycle_count[7:0] : stage_data) :
                                              stage_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_data  <= 8'd0;
        end else begin
            out_valid <= stage_valid;
            out_data  <= reply;
        end
    end

endmodule
