// ---------------------------------------------------------------
// clock_mux.v : test clock mux for the ring domain
// ---------------------------------------------------------------

module clock_mux (
    input  wire ring_clk,
    input  wire core_clk,
    input  wire test_mode,
    output wire selected_clk
);

    // Test mode runs the ring domain from core_clk for scan
    sky130_fd_sc_hd__mux2_1 u_cell (
        .A0 (ring_clk),
        .A1 (core_clk),
        .S  (test_mode),
        .X  (selected_clk)
    );

endmodule
