// ---------------------------------------------------------------
// mask_buffer_b2.v : delay line of reduced masks for word pairs
// ---------------------------------------------------------------

module mask_buffer_b2 #(
    parameter DEPTH = 4
) (
    input  wire        clk,
    input  wire [47:0] masks_in,
    output wire [47:0] masks_out
);

    wire [48*(DEPTH+1)-1:0] line;

    assign line[47:0] = masks_in;

    genvar s;
    generate
        for (s = 0; s < DEPTH; s = s + 1) begin : g_stage
            reg [47:0] masks;

            always @(posedge clk) begin
                masks <= line[48*s+47:48*s];
            end

            assign line[48*s+95:48*s+48] = masks;
        end
    endgenerate

    assign masks_out = line[48*DEPTH+47:48*DEPTH];

endmodule
