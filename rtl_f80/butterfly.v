// ---------------------------------------------------------------
// butterfly.v : masked radix-2 butterfly, speed grade
// ---------------------------------------------------------------

// Each share half takes its masks from its own copy of the mask delay
// line's last stage.

module butterfly (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        enable,
    input  wire        inverse,
    input  wire [11:0] a_share0,
    input  wire [11:0] b_share0,
    input  wire [11:0] a_share1,
    input  wire [11:0] b_share1,
    input  wire [11:0] twiddle,
    input  wire [15:0] twiddle_constant,
    input  wire [11:0] mask_first_share0,
    input  wire [11:0] mask_second_share0,
    input  wire [11:0] mask_first_share1,
    input  wire [11:0] mask_second_share1,
    output wire [11:0] first_share0,
    output wire [11:0] second_share0,
    output wire [11:0] first_share1,
    output wire [11:0] second_share1
);

    wire gated_clk;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (enable),
        .test_mode (test_mode),
        .gated_clk (gated_clk)
    );

    // ---------------------------------------------------------------
    // Public pipeline: mode and twiddle
    // ---------------------------------------------------------------

    reg        inverse_input;
    reg [3:0]  inverse_delay;
    reg [11:0] twiddle_input;
    reg [15:0] twiddle_constant_input;
    reg [11:0] twiddle_operand;
    reg [15:0] twiddle_constant_operand;

    always @(posedge gated_clk) begin
        inverse_input            <= inverse;
        inverse_delay            <= {inverse_delay[2:0], inverse_input};
        twiddle_input            <= twiddle;
        twiddle_constant_input   <= twiddle_constant;
        twiddle_operand          <= twiddle_input;
        twiddle_constant_operand <= twiddle_constant_input;
    end

    // ---------------------------------------------------------------
    // Share datapaths
    // ---------------------------------------------------------------

    butterfly_share #(
        .SUBTRACT_MASK (0)
    ) u_share0 (
        .clk              (gated_clk),
        .inverse_steer    (inverse_input),
        .inverse_combine  (inverse_delay[3]),
        .a                (a_share0),
        .b                (b_share0),
        .twiddle          (twiddle_operand),
        .twiddle_constant (twiddle_constant_operand),
        .mask_first       (mask_first_share0),
        .mask_second      (mask_second_share0),
        .first            (first_share0),
        .second           (second_share0)
    );

    butterfly_share #(
        .SUBTRACT_MASK (1)
    ) u_share1 (
        .clk              (gated_clk),
        .inverse_steer    (inverse_input),
        .inverse_combine  (inverse_delay[3]),
        .a                (a_share1),
        .b                (b_share1),
        .twiddle          (twiddle_operand),
        .twiddle_constant (twiddle_constant_operand),
        .mask_first       (mask_first_share1),
        .mask_second      (mask_second_share1),
        .first            (first_share1),
        .second           (second_share1)
    );

endmodule
