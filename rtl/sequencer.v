// ---------------------------------------------------------------
// sequencer.v : core side of the command crossing and queue
// ---------------------------------------------------------------

module sequencer (
    input  wire       clk,
    input  wire       rst_async_n,
    input  wire       rst_sync_n,
    input  wire       request,
    input  wire [2:0] request_opcode,
    input  wire [2:0] request_slot,
    input  wire       request_tag,
    output reg        acknowledge,
    output reg        acknowledge_tag,
    output wire [1:0] count_gray,
    output reg        start,
    output reg  [2:0] start_opcode,
    output reg  [2:0] start_slot,
    input  wire       done
);

    wire [6:0] command_sent;
    wire       request_seen;
    wire [6:0] command_seen;
    wire [2:0] opcode_seen;
    wire [2:0] slot_seen;
    wire       tag_seen;

    reg        request_armed;
    reg        running;
    reg        queued;
    reg  [2:0] queued_opcode;
    reg  [2:0] queued_slot;

    wire       take;
    wire       finish;

    // ---------------------------------------------------------------
    // Crossing from the ring domain
    // ---------------------------------------------------------------

    // The request synchronizer leaves reset high, so the core takes a
    // request only after it has seen a real low since its reset.
    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_async_n),
        .d     (request),
        .q     (request_seen)
    );

    assign command_sent = {request_tag, request_slot, request_opcode};

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin : g_command_sync
            sync_2ff #(
                .RESET_VALUE (1'b0)
            ) u_sync (
                .clk   (clk),
                .rst_n (rst_async_n),
                .d     (command_sent[bit_index]),
                .q     (command_seen[bit_index])
            );
        end
    endgenerate

    assign opcode_seen = command_seen[2:0];
    assign slot_seen   = command_seen[5:3];
    assign tag_seen    = command_seen[6];

    // ---------------------------------------------------------------
    // Handshake
    // ---------------------------------------------------------------

    assign take   = request_seen & request_armed & ~acknowledge & ~queued;
    assign finish = done & running;

    always @(posedge clk or negedge rst_async_n) begin
        if (!rst_async_n) begin
            request_armed   <= 1'b0;
            acknowledge     <= 1'b0;
            acknowledge_tag <= 1'b0;
        end else begin
            if (!request_seen) begin
                request_armed <= 1'b1;
            end
            if (take) begin
                acknowledge     <= 1'b1;
                acknowledge_tag <= tag_seen;
            end else if (!request_seen) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // ---------------------------------------------------------------
    // Running and queued command
    // ---------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            running       <= 1'b0;
            queued        <= 1'b0;
            queued_opcode <= 3'd0;
            queued_slot   <= 3'd0;
            start         <= 1'b0;
            start_opcode  <= 3'd0;
            start_slot    <= 3'd0;
        end else begin
            start <= 1'b0;
            if (finish && queued) begin
                queued       <= 1'b0;
                start        <= 1'b1;
                start_opcode <= queued_opcode;
                start_slot   <= queued_slot;
            end else if (take && (finish || !running)) begin
                running      <= 1'b1;
                start        <= 1'b1;
                start_opcode <= opcode_seen;
                start_slot   <= slot_seen;
            end else if (take) begin
                queued        <= 1'b1;
                queued_opcode <= opcode_seen;
                queued_slot   <= slot_seen;
            end else if (finish) begin
                running <= 1'b0;
            end
        end
    end

    // Count of held commands as Gray code: 0 = 00, 1 = 01, 2 = 11
    assign count_gray = {queued, running};

endmodule
