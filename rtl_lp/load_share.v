// ---------------------------------------------------------------
// load_share.v : gated load data register and reduction, one share
// ---------------------------------------------------------------

module load_share #(
    parameter GATED = 1
) (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        capture,
    input  wire [47:0] lanes,
    output wire [31:0] word_low,
    output wire [31:0] word_high
);

    localparam [11:0] Q = 12'd3329;

    reg  [47:0] data;
    wire [47:0] reduced;

    // An instance whose register the layout places across a macro row
    // keeps its enable (specification, section 15.4)
    generate
        if (GATED) begin : g_gated
            wire capture_clk;

            clock_gate u_capture_gate (
                .clk       (clk),
                .enable    (capture),
                .test_mode (test_mode),
                .gated_clk (capture_clk)
            );

            always @(posedge capture_clk) begin
                data <= lanes;
            end
        end else begin : g_enabled
            always @(posedge clk) begin
                if (capture) begin
                    data <= lanes;
                end
            end
        end
    endgenerate

    // One subtraction of q per lane
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_lane
            wire [11:0] share;

            assign share                = data[12*k+11:12*k];
            assign reduced[12*k+11:12*k] = (share >= Q) ? (share - Q) : share;
        end
    endgenerate

    assign word_low  = {4'd0, reduced[23:12], 4'd0, reduced[11:0]};
    assign word_high = {4'd0, reduced[47:36], 4'd0, reduced[35:24]};

endmodule
