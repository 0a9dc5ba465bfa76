// ---------------------------------------------------------------
// mask_buffer.v : delay line of reduced masks, speed grade
// ---------------------------------------------------------------

// The last stage is held twice, once for each share half of the
// butterflies, so that each copy can stand beside the half that it feeds.
// Both copies take the same value at the same edge as the single last
// stage of the tile's delay line.

module mask_buffer #(
    parameter DEPTH = 4
) (
    input  wire        clk,
    input  wire [95:0] masks_in,
    output wire [95:0] masks_out_share0,
    output wire [95:0] masks_out_share1
);

    wire [96*DEPTH-1:0] line;

    assign line[95:0] = masks_in;

    genvar s;
    generate
        for (s = 0; s < DEPTH - 1; s = s + 1) begin : g_stage
            reg [95:0] masks;

            always @(posedge clk) begin
                masks <= line[96*s+95:96*s];
            end

            assign line[96*s+191:96*s+96] = masks;
        end
    endgenerate

    reg [95:0] last_share0;
    reg [95:0] last_share1;

    always @(posedge clk) begin
        last_share0 <= line[96*DEPTH-1:96*(DEPTH-1)];
        last_share1 <= line[96*DEPTH-1:96*(DEPTH-1)];
    end

    assign masks_out_share0 = last_share0;
    assign masks_out_share1 = last_share1;

endmodule
