// ---------------------------------------------------------------
// store_share.v : store entry buffer and port registers, one share
// ---------------------------------------------------------------

module store_share (
    input  wire        clk,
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

    // Entry buffer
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

    assign converter_input = (head_entry == 2'd0) ? entry_0 :
                             (head_entry == 2'd1) ? entry_1 :
                                                    entry_2;

    // Skid and port registers
    always @(posedge clk) begin
        if (skid_load) begin
            skid <= converter_output;
        end
        if (output_load) begin
            store_data <= output_from_skid ? skid : converter_output;
        end
    end

endmodule
