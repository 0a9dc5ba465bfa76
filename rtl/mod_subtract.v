// ---------------------------------------------------------------
// mod_subtract.v : subtraction modulo q of two residues
// ---------------------------------------------------------------

module mod_subtract (
    input  wire [11:0] left,
    input  wire [11:0] right,
    output wire [11:0] result
);

    localparam [12:0] MODULUS = 13'd3329;

    wire [12:0] difference;
    wire [12:0] difference_plus_modulus;

    // Both candidates in parallel, chosen by the borrow of the first
    assign difference              = {1'b0, left} - {1'b0, right};
    assign difference_plus_modulus = {1'b0, left} - {1'b0, right} + MODULUS;
    assign result                  = difference[12] ? difference_plus_modulus[11:0] : difference[11:0];

endmodule
