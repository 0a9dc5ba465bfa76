// ---------------------------------------------------------------
// dom_and_first.v : DOM AND gadget, second operand in share 1 only
// ---------------------------------------------------------------

module dom_and_first (
    input  wire clk,
    input  wire operand_a_share0,
    input  wire operand_a_share1,
    input  wire operand_b_share1,
    input  wire offset_share1,
    input  wire fresh,
    output wire result_share0,
    output wire result_share1
);

    // The second operand's share 0 is zero here, so the share-0 inner product
    // vanishes and the share-1 cross product reduces to the fresh bit, which
    // is folded into the share-1 inner register.
    reg share0_product_cross;
    reg share1_product_inner;

    // Share 0 domain
    always @(posedge clk) begin
        share0_product_cross <= (operand_a_share0 & operand_b_share1) ^ fresh;
    end

    // Share 1 domain
    always @(posedge clk) begin
        share1_product_inner <= (operand_a_share1 & operand_b_share1) ^ offset_share1 ^ fresh;
    end

    assign result_share0 = share0_product_cross;
    assign result_share1 = share1_product_inner;

endmodule
