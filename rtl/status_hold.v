// ---------------------------------------------------------------
// status_hold.v : core side of the transform cycle count crossing
// ---------------------------------------------------------------

module status_hold (
    input  wire        clk,
    input  wire        rst_sync_n,
    input  wire [15:0] transform_cycles,
    input  wire        transform_cycles_valid,
    output reg         cycles_toggle,
    output reg  [15:0] cycles_held
);

    reg [15:0] cycles_staged;
    reg        staged_valid;

    // Staging
    always @(posedge clk) begin
        if (transform_cycles_valid) begin
            cycles_staged <= transform_cycles;
        end
    end

    // Toggle one cycle ahead of the held count
    // The toggle leads the data so that the ring stops copying before
    // any bit of the held count moves. The synchronous reset clears the
    // count only after the ring's abort flag has caught the core reset,
    // which also stops the copy.
    always @(posedge clk) begin
        if (!rst_sync_n) begin
            staged_valid  <= 1'b0;
            cycles_toggle <= 1'b0;
            cycles_held   <= 16'd0;
        end else begin
            staged_valid <= transform_cycles_valid;
            if (transform_cycles_valid) begin
                cycles_toggle <= ~cycles_toggle;
            end
            if (staged_valid) begin
                cycles_held <= cycles_staged;
            end
        end
    end

endmodule
