// ---------------------------------------------------------------
// mask_reduce.v : 24 random bits reduced modulo q
// ---------------------------------------------------------------

module mask_reduce (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        enable,
    input  wire [23:0] random_bits,
    output wire [11:0] mask
);

    // random_bits driven from a register at edge k gives its mask
    // from edge k + MASK_LATENCY
    localparam MASK_LATENCY = 3;

    localparam [12:0] MODULUS    = 13'd3329;
    localparam [12:0] RECIPROCAL = 13'd5039;

    // ---------------------------------------------------------------
    // Quotient estimate
    // ---------------------------------------------------------------

    // floor(2^24 / q) applied to bits [23:8] only: the estimate is then
    // at most one below the true quotient, so the remainder stays below 2q
    wire [28:0] scaled;
    wire        line_clk;

    clock_gate u_line_gate (
        .clk       (clk),
        .enable    (enable),
        .test_mode (test_mode),
        .gated_clk (line_clk)
    );

    assign scaled = random_bits[23:8] * RECIPROCAL;

    reg [12:0] quotient;
    reg [12:0] random_low;

    always @(posedge line_clk) begin
        quotient   <= scaled[28:16];
        random_low <= random_bits[12:0];
    end

    // ---------------------------------------------------------------
    // Remainder, below 2q
    // ---------------------------------------------------------------

    wire [12:0] remainder_value;

    assign remainder_value = random_low - quotient * MODULUS;

    reg [12:0] remainder;

    always @(posedge line_clk) begin
        remainder <= remainder_value;
    end

    // ---------------------------------------------------------------
    // Final subtraction
    // ---------------------------------------------------------------

    wire [12:0] remainder_minus_modulus;

    assign remainder_minus_modulus = remainder - MODULUS;

    reg [11:0] mask_output;

    // The difference lies in [-q, q), so bit 12 is its sign
    always @(posedge line_clk) begin
        mask_output <= remainder_minus_modulus[12] ? remainder[11:0] : remainder_minus_modulus[11:0];
    end

    assign mask = mask_output;

endmodule
