// ---------------------------------------------------------------
// store_share.v : gated store entries and port registers, one share
// ---------------------------------------------------------------

module store_share #(
    parameter GATED = 1
) (
    input  wire        clk,
    input  wire        test_mode,
    input  wire [47:0] read_words,
    input  wire        capture,
    input  wire [1:0]  capture_entry,
    input  wire [1:0]  head_entry,
    output wire [47:0] converter_input,
    input  wire [47:0] converter_output,
    input  wire        output_load,
    input  wire        output_from_skid,
    input  wire        skid_load,
    output reg  [47:0] store_data
);

    reg [47:0] entry_0;
    reg [47:0] entry_1;
    reg [47:0] entry_2;
    reg [47:0] skid;

    // Entry buffer. An instance whose entries the layout places across a
    // macro row keeps their enables (specification, section 15.4).
    generate
        if (GATED) begin : g_gated
            wire [2:0] entry_clk;

            genvar e;
            for (e = 0; e < 3; e = e + 1) begin : g_entry_gate
                clock_gate u_gate (
                    .clk       (clk),
                    .enable    (capture & (capture_entry == e)),
                    .test_mode (test_mode),
                    .gated_clk (entry_clk[e])
                );
            end

            always @(posedge entry_clk[0]) begin
                entry_0 <= read_words;
            end

            always @(posedge entry_clk[1]) begin
                entry_1 <= read_words;
            end

            always @(posedge entry_clk[2]) begin
                entry_2 <= read_words;
            end
        end else begin : g_enabled
            always @(posedge clk) begin
                if (capture && capture_entry == 2'd0) begin
                    entry_0 <= read_words;
                end
                if (capture && capture_entry == 2'd1) begin
                    entry_1 <= read_words;
                end
                if (capture && capture_entry == 2'd2) begin
                    entry_2 <= read_words;
                end
            end
        end
    endgenerate

    assign converter_input = (head_entry == 2'd0) ? entry_0 :
                             (head_entry == 2'd1) ? entry_1 :
                                                    entry_2;

    // Skid and port registers
    // The skid and output registers load on store_ready, an input: a gate
    // there would put the store port's input budget onto the gate's early
    // clock, so they keep their enables.
    always @(posedge clk) begin
        if (skid_load) begin
            skid <= converter_output;
        end
        if (output_load) begin
            store_data <= output_from_skid ? skid : converter_output;
        end
    end

endmodule
