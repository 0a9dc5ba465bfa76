// ---------------------------------------------------------------
// mask_buffer.v : delay line of reduced masks for groups in flight
// ---------------------------------------------------------------

module mask_buffer #(
    parameter DEPTH = 4
) (
    input  wire        clk,
    input  wire [95:0] masks_in,
    output wire [95:0] masks_out
);

    wire [96*(DEPTH+1)-1:0] line;

    assign line[95:0] = masks_in;

    genvar s;
    generate
        for (s = 0; s < DEPTH; s = s + 1) begin : g_stage
            reg [95:0] masks;

            always @(posedge clk) begin
                masks <= line[96*s+95:96*s];
            end

            assign line[96*s+191:96*s+96] = masks;
        end
    endgenerate

    assign masks_out = line[96*DEPTH+95:96*DEPTH];

endmodule
