// ---------------------------------------------------------------
// read_crossbar_b2.v : bank read data to word pair, one share
// ---------------------------------------------------------------

module read_crossbar_b2 (
    input  wire [127:0] bank_read_data,
    input  wire [3:0]   word_bank,
    output wire [47:0]  words
);

    // Word i takes bank word_bank[2i+1:2i]; coefficient bits only
    genvar i;
    generate
        for (i = 0; i < 2; i = i + 1) begin : g_word
            reg [31:0] selected;

            always @(*) begin
                case (word_bank[2*i+1:2*i])
                    2'd0:    selected = bank_read_data[31:0];
                    2'd1:    selected = bank_read_data[63:32];
                    2'd2:    selected = bank_read_data[95:64];
                    default: selected = bank_read_data[127:96];
                endcase
            end

            assign words[24*i+23:24*i] = {selected[27:16], selected[11:0]};
        end
    endgenerate

endmodule
