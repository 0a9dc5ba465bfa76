// ---------------------------------------------------------------
// mod_add.v : addition modulo q of two residues
// ---------------------------------------------------------------

module mod_add (
    input  wire [11:0] left,
    input  wire [11:0] right,
    output wire [11:0] result
);

    localparam [12:0] MODULUS = 13'd3329;

    wire [12:0] sum;
    wire [12:0] sum_minus_modulus;

    // Both candidates in parallel, chosen by the sign of the second
    assign sum               = {1'b0, left} + {1'b0, right};
    assign sum_minus_modulus = {1'b0, left} + {1'b0, right} - MODULUS;
    assign result            = sum_minus_modulus[12] ? sum[11:0] : sum_minus_modulus[11:0];

endmodule
