// ---------------------------------------------------------------
// write_crossbar.v : butterfly outputs and load words to banks, one share
// ---------------------------------------------------------------

module write_crossbar (
    input  wire [47:0]  first,
    input  wire [47:0]  second,
    input  wire [7:0]   transform_select,
    input  wire         load_active,
    input  wire [3:0]   load_lane_select,
    input  wire [31:0]  load_word_low,
    input  wire [31:0]  load_word_high,
    output wire [127:0] bank_write_data
);

    // Butterfly j is word pair j / 2, coefficient half j % 2. Word i of the
    // group is {word pair, bottom}; the top word takes first outputs.
    wire [127:0] group_words;

    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : g_pair
            assign group_words[64*i+31:64*i]    = {4'd0, first[24*i+23:24*i+12],  4'd0, first[24*i+11:24*i]};
            assign group_words[64*i+63:64*i+32] = {4'd0, second[24*i+23:24*i+12], 4'd0, second[24*i+11:24*i]};
        end
    endgenerate

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            reg [31:0] transform_word;

            always @(*) begin
                case (transform_select[2*b+1:2*b])
                    2'd0:    transform_word = group_words[31:0];
                    2'd1:    transform_word = group_words[63:32];
                    2'd2:    transform_word = group_words[95:64];
                    default: transform_word = group_words[127:96];
                endcase
            end

            assign bank_write_data[32*b+31:32*b] = !load_active ? transform_word :
                                                   load_lane_select[b] ? load_word_high : load_word_low;
        end
    endgenerate

endmodule
