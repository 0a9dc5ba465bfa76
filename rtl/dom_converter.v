// ---------------------------------------------------------------
// dom_converter.v : four-lane arithmetic to Boolean share converter
// ---------------------------------------------------------------

module dom_converter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         advance,
    input  wire         in_valid,
    input  wire [47:0]  in_share0,
    input  wire [47:0]  in_share1,
    input  wire [195:0] fresh,
    output wire         out_valid,
    output wire [47:0]  out_share0,
    output wire [47:0]  out_share1
);

    localparam LATENCY = 14;

    // Clock gate
    wire gated_clk;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (advance),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
    );

    // Valid pipeline
    reg [LATENCY:0] valid_stage;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_stage <= {(LATENCY + 1){1'b0}};
        end else begin
            valid_stage <= {valid_stage[LATENCY-1:0], in_valid};
        end
    end

    assign out_valid = valid_stage[LATENCY];

    // Lanes: lane k takes fresh[49k+45:49k] and leaves fresh[49k+48:49k+46]
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : lane_slice
            dom_lane u_lane (
                .clk        (gated_clk),
                .in_share0  (in_share0[12*lane +: 12]),
                .in_share1  (in_share1[12*lane +: 12]),
                .fresh      (fresh[49*lane +: 46]),
                .out_share0 (out_share0[12*lane +: 12]),
                .out_share1 (out_share1[12*lane +: 12])
            );
        end
    endgenerate

endmodule
