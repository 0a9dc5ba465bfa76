// ---------------------------------------------------------------
// dom_and.v : DOM-independent AND gadget with registered products
// ---------------------------------------------------------------

module dom_and (
    input  wire clk,
    input  wire operand_a_share0,
    input  wire operand_a_share1,
    input  wire operand_b_share0,
    input  wire operand_b_share1,
    input  wire offset_share0,
    input  wire offset_share1,
    input  wire fresh,
    output wire result_share0,
    output wire result_share1
);

    // Each cross-domain product is registered with its fresh bit before it is
    // added into a domain, so no glitch carries both shares of an operand
    // further. Synthesis must neither retime nor merge these registers.
    reg share0_product_inner;
    reg share0_product_cross;
    reg share1_product_inner;
    reg share1_product_cross;

    // Share 0 domain
    always @(posedge clk) begin
        share0_product_inner <= (operand_a_share0 & operand_b_share0) ^ offset_share0;
        share0_product_cross <= (operand_a_share0 & operand_b_share1) ^ fresh;
    end

    // Share 1 domain
    always @(posedge clk) begin
        share1_product_inner <= (operand_a_share1 & operand_b_share1) ^ offset_share1;
        share1_product_cross <= (operand_a_share1 & operand_b_share0) ^ fresh;
    end

    assign result_share0 = share0_product_inner ^ share0_product_cross;
    assign result_share1 = share1_product_inner ^ share1_product_cross;

endmodule
