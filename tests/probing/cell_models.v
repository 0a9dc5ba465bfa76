// ---------------------------------------------------------------
// cell_models.v : behavioural kit cells for the probing netlist
// ---------------------------------------------------------------

// Integrated clock gate: enable latched while the clock is low
module sky130_fd_sc_hd__sdlclkp_4 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latched;

    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable_latched <= GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
