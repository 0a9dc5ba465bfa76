// ---------------------------------------------------------------
// command_request.v : ring side of the command crossing
// ---------------------------------------------------------------

module command_request (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       core_in_reset,
    input  wire       launch,
    input  wire [2:0] launch_opcode,
    input  wire [2:0] launch_slot,
    output reg        request,
    output reg  [2:0] request_opcode,
    output reg  [2:0] request_slot,
    output reg        request_tag,
    input  wire       acknowledge,
    input  wire       acknowledge_tag,
    output wire       rest,
    output wire       outstanding
);

    localparam IDLE     = 2'd0;
    localparam PREPARE  = 2'd1;
    localparam REQUEST  = 2'd2;
    localparam RELEASE  = 2'd3;

    wire       acknowledge_seen;
    wire       acknowledge_tag_seen;
    wire       acknowledged;

    reg  [1:0] state;

    // ---------------------------------------------------------------
    // Synchronizers
    // ---------------------------------------------------------------

    // The acknowledge synchronizer leaves reset high, so the crossing
    // comes to rest only after a real low has been seen.
    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_acknowledge_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_acknowledge_tag_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (acknowledge_tag),
        .q     (acknowledge_tag_seen)
    );

    assign acknowledged = acknowledge_seen & (acknowledge_tag_seen == request_tag);

    // ---------------------------------------------------------------
    // Command payload
    // ---------------------------------------------------------------

    // No reset: a ring reset drops the request but must not move the
    // payload that the core may still be sampling.
    always @(posedge clk) begin
        if (launch) begin
            request_opcode <= launch_opcode;
            request_slot   <= launch_slot;
        end
    end

    // ---------------------------------------------------------------
    // Four-phase handshake
    // ---------------------------------------------------------------

    // The payload settles one ring cycle before the request rises
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= RELEASE;
            request     <= 1'b0;
            request_tag <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (launch) begin
                        state       <= PREPARE;
                        request_tag <= ~request_tag;
                    end
                end
                PREPARE: begin
                    if (core_in_reset) begin
                        state <= RELEASE;
                    end else begin
                        state   <= REQUEST;
                        request <= 1'b1;
                    end
                end
                REQUEST: begin
                    if (core_in_reset || acknowledged) begin
                        state   <= RELEASE;
                        request <= 1'b0;
                    end
                end
                default: begin
                    if (!acknowledge_seen) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    assign rest        = (state == IDLE);
    assign outstanding = (state == PREPARE) | (state == REQUEST);

endmodule
