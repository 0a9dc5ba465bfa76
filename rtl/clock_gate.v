// ---------------------------------------------------------------
// clock_gate.v : latch-based clock gate with test enable
// ---------------------------------------------------------------

module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_mode,
    output wire gated_clk
);

    // Test mode forces the gate open for scan shift and capture
    sky130_fd_sc_hd__sdlclkp_4 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_mode),
        .GCLK (gated_clk)
    );

endmodule
