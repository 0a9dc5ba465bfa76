// ---------------------------------------------------------------
// butterfly_share.v : butterfly datapath of one arithmetic share
// ---------------------------------------------------------------

module butterfly_share #(
    parameter SUBTRACT_MASK = 0
) (
    input  wire        clk,
    input  wire        inverse_steer,
    input  wire        inverse_combine,
    input  wire [11:0] a,
    input  wire [11:0] b,
    input  wire [11:0] twiddle,
    input  wire [15:0] twiddle_constant,
    input  wire [11:0] mask_first,
    input  wire [11:0] mask_second,
    output wire [11:0] first,
    output wire [11:0] second
);

    localparam [12:0] MODULUS = 13'd3329;

    // ---------------------------------------------------------------
    // Input register, edge 2
    // ---------------------------------------------------------------

    reg [11:0] a_input;
    reg [11:0] b_input;

    always @(posedge clk) begin
        a_input <= a;
        b_input <= b;
    end

    // ---------------------------------------------------------------
    // Inverse steering, edge 3
    // ---------------------------------------------------------------

    wire [12:0] sum;
    wire [12:0] sum_plus_modulus;
    wire [12:0] sum_minus_modulus;
    wire [11:0] half_sum;
    wire [11:0] difference;

    // Halving (a + b) mod q: an even sum halves as it is; an odd sum
    // below q halves after adding q, one of q or more after subtracting q.
    // Bit 12 of the difference from q is its sign, and the sum plus q
    // is used only below 2q.
    assign sum               = {1'b0, a_input} + {1'b0, b_input};
    assign sum_plus_modulus  = {1'b0, a_input} + {1'b0, b_input} + MODULUS;
    assign sum_minus_modulus = {1'b0, a_input} + {1'b0, b_input} - MODULUS;
    assign half_sum          = !sum[0]               ? sum[12:1] :
                               sum_minus_modulus[12] ? sum_plus_modulus[12:1] :
                                                       sum_minus_modulus[12:1];

    mod_subtract u_difference (
        .left   (b_input),
        .right  (a_input),
        .result (difference)
    );

    reg [11:0] operand;
    reg [11:0] passthrough_operand;

    always @(posedge clk) begin
        operand             <= inverse_steer ? difference : b_input;
        passthrough_operand <= inverse_steer ? half_sum : a_input;
    end

    // ---------------------------------------------------------------
    // Partial products, edge 4
    // ---------------------------------------------------------------

    // The operand is split into two 6-bit halves so that each product
    // is a 6-row array and fits one cycle. Only the low 13 bits of
    // twiddle * operand are kept, since the Shoup remainder is below 2q.
    wire [21:0] constant_low_product;
    wire [21:0] constant_high_product;
    wire [12:0] twiddle_low_product;
    wire [6:0]  twiddle_high_product;

    assign constant_low_product  = twiddle_constant * operand[5:0];
    assign constant_high_product = twiddle_constant * operand[11:6];
    assign twiddle_low_product   = twiddle * operand[5:0];
    assign twiddle_high_product  = twiddle[6:0] * operand[11:6];

    reg [15:0] constant_low_partial;
    reg [21:0] constant_high_partial;
    reg [12:0] twiddle_low_partial;
    reg [6:0]  twiddle_high_partial;
    reg [11:0] passthrough_partial;

    always @(posedge clk) begin
        constant_low_partial  <= constant_low_product[21:6];
        constant_high_partial <= constant_high_product;
        twiddle_low_partial   <= twiddle_low_product;
        twiddle_high_partial  <= twiddle_high_product;
        passthrough_partial   <= passthrough_operand;
    end

    // ---------------------------------------------------------------
    // Quotient and low product, edge 5
    // ---------------------------------------------------------------

    wire [21:0] constant_product_shifted;
    wire [6:0]  twiddle_product_middle;

    assign constant_product_shifted = constant_high_partial + {6'd0, constant_low_partial};
    assign twiddle_product_middle   = twiddle_low_partial[12:6] + twiddle_high_partial;

    reg [11:0] quotient;
    reg [12:0] twiddle_product;
    reg [11:0] passthrough_quotient;

    always @(posedge clk) begin
        quotient             <= constant_product_shifted[21:10];
        twiddle_product      <= {twiddle_product_middle, twiddle_low_partial[5:0]};
        passthrough_quotient <= passthrough_partial;
    end

    // ---------------------------------------------------------------
    // Remainder and correction, edge 6
    // ---------------------------------------------------------------

    // Both remainders are taken modulo 2^13: the first lies in [0, 2q)
    // and the second in [-q, q), so bit 12 of the second is its sign
    wire [12:0] remainder;
    wire [12:0] remainder_minus_modulus;

    assign remainder               = twiddle_product - quotient * MODULUS;
    assign remainder_minus_modulus = twiddle_product - quotient * MODULUS - MODULUS;

    reg [11:0] product;
    reg [11:0] passthrough_product;

    always @(posedge clk) begin
        product             <= remainder_minus_modulus[12] ? remainder[11:0] : remainder_minus_modulus[11:0];
        passthrough_product <= passthrough_quotient;
    end

    // ---------------------------------------------------------------
    // Add and subtract, edge 7
    // ---------------------------------------------------------------

    wire [11:0] forward_first;
    wire [11:0] forward_second;

    mod_add u_forward_first (
        .left   (passthrough_product),
        .right  (product),
        .result (forward_first)
    );

    mod_subtract u_forward_second (
        .left   (passthrough_product),
        .right  (product),
        .result (forward_second)
    );

    reg [11:0] first_value;
    reg [11:0] second_value;

    always @(posedge clk) begin
        first_value  <= inverse_combine ? passthrough_product : forward_first;
        second_value <= inverse_combine ? product : forward_second;
    end

    // ---------------------------------------------------------------
    // Mask refresh and output register, edge 8
    // ---------------------------------------------------------------

    wire [11:0] first_refreshed;
    wire [11:0] second_refreshed;

    generate
        if (SUBTRACT_MASK) begin : g_subtract_mask
            mod_subtract u_first_refresh (
                .left   (first_value),
                .right  (mask_first),
                .result (first_refreshed)
            );

            mod_subtract u_second_refresh (
                .left   (second_value),
                .right  (mask_second),
                .result (second_refreshed)
            );
        end else begin : g_add_mask
            mod_add u_first_refresh (
                .left   (first_value),
                .right  (mask_first),
                .result (first_refreshed)
            );

            mod_add u_second_refresh (
                .left   (second_value),
                .right  (mask_second),
                .result (second_refreshed)
            );
        end
    endgenerate

    reg [11:0] first_output;
    reg [11:0] second_output;

    always @(posedge clk) begin
        first_output  <= first_refreshed;
        second_output <= second_refreshed;
    end

    assign first  = first_output;
    assign second = second_output;

endmodule
