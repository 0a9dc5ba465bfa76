// ---------------------------------------------------------------
// write_port_b2.v : bank write enables by bank, load or transform
// ---------------------------------------------------------------

module write_port_b2 (
    input  wire        load_active,
    input  wire [3:0]  load_bank_enable,
    input  wire [7:0]  load_bank_address,
    input  wire        load_twiddle_enable,
    input  wire [7:0]  load_twiddle_address,
    input  wire [3:0]  transform_enable,
    input  wire [31:0] transform_address,
    output wire [3:0]  bank_write_enable,
    output wire [31:0] bank_write_address,
    output wire        twiddle_write_enable,
    output wire [7:0]  twiddle_write_address
);

    assign bank_write_enable     = load_bank_enable | transform_enable;
    assign bank_write_address    = load_active ? {4{load_bank_address}} : transform_address;
    assign twiddle_write_enable  = load_twiddle_enable;
    assign twiddle_write_address = load_twiddle_address;

endmodule
