// ---------------------------------------------------------------
// sram_bank.v : 256x32 bank, port 0 writes, port 1 reads
// ---------------------------------------------------------------

module sram_bank (
    input  wire        clk,
    input  wire        write_enable,
    input  wire [7:0]  write_address,
    input  wire [31:0] write_data,
    input  wire        read_enable,
    input  wire [7:0]  read_address,
    output wire [31:0] read_data
);

    wire [31:0] unused_port0_data;

    // Port 0 only writes, so its write enable is tied active and the
    // chip select alone starts an access
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~write_enable),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (write_address),
        .din0   (write_data),
        .dout0  (unused_port0_data),
        .clk1   (clk),
        .csb1   (~read_enable),
        .addr1  (read_address),
        .dout1  (read_data)
    );

endmodule
