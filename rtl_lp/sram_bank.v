// ---------------------------------------------------------------
// sram_bank.v : 256x32 bank, port 0 writes, port 1 reads, low-power part
// ---------------------------------------------------------------

// Each port's clock pin stands behind a clock gate of its own. The macro
// registers its chip select on the rising edge and keeps the port's
// wordline and drivers on through the clock's low phase after a selected
// edge, until it registers a deselect. A port's gate is therefore open in
// every cycle in which the port is selected and in the cycle after it, so
// the macro always registers its deselect before its clock stops. Test
// mode forces both gates open, as it does the butterfly gates.

module sram_bank (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        write_enable,
    input  wire [7:0]  write_address,
    input  wire [31:0] write_data,
    input  wire        read_enable,
    input  wire [7:0]  read_address,
    output wire [31:0] read_data
);

    wire [31:0] unused_port0_data;

    // Selects of the previous cycle. They take no reset: a reset that
    // cleared them at the edge after a selected edge would close the gate
    // before the macro had registered its deselect.
    reg write_selected;
    reg read_selected;
    always @(posedge clk) begin
        write_selected <= write_enable;
        read_selected  <= read_enable;
    end

    wire write_clk;
    wire read_clk;

    sky130_fd_sc_hd__sdlclkp_2 u_write_clock_gate (
        .CLK  (clk),
        .GATE (write_enable | write_selected),
        .SCE  (test_mode),
        .GCLK (write_clk)
    );

    sky130_fd_sc_hd__sdlclkp_2 u_read_clock_gate (
        .CLK  (clk),
        .GATE (read_enable | read_selected),
        .SCE  (test_mode),
        .GCLK (read_clk)
    );

    // Port 0 only writes, so its write enable is tied active and the
    // chip select alone starts an access
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (write_clk),
        .csb0   (~write_enable),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (write_address),
        .din0   (write_data),
        .dout0  (unused_port0_data),
        .clk1   (read_clk),
        .csb1   (~read_enable),
        .addr1  (read_address),
        .dout1  (read_data)
    );

endmodule
