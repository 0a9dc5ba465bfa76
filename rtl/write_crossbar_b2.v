// ---------------------------------------------------------------
// write_crossbar_b2.v : word pair results and load words to banks
// ---------------------------------------------------------------

module write_crossbar_b2 (
    input  wire [23:0]  first,
    input  wire [23:0]  second,
    input  wire [3:0]   transform_select,
    input  wire         load_active,
    input  wire [3:0]   load_lane_select,
    input  wire [31:0]  load_word_low,
    input  wire [31:0]  load_word_high,
    output wire [127:0] bank_write_data
);

    // Butterfly j is coefficient half j of the pair. The top word takes
    // first outputs and the bottom word second outputs.
    wire [31:0] top_word;
    wire [31:0] bottom_word;

    assign top_word    = {4'd0, first[23:12],  4'd0, first[11:0]};
    assign bottom_word = {4'd0, second[23:12], 4'd0, second[11:0]};

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            wire [31:0] transform_word;

            assign transform_word = transform_select[b] ? bottom_word : top_word;

            assign bank_write_data[32*b+31:32*b] = !load_active ? transform_word :
                                                   load_lane_select[b] ? load_word_high : load_word_low;
        end
    endgenerate

endmodule
