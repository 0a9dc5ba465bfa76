// ---------------------------------------------------------------
// read_port_b2.v : bank read port registers, one word pair a cycle
// ---------------------------------------------------------------

module read_port_b2 (
    input  wire        clk,
    input  wire        rst_sync_n,
    input  wire        transform_issue,
    input  wire [2:0]  transform_slot,
    input  wire [19:0] transform_bank_address,
    input  wire [3:0]  transform_bank_enable,
    input  wire [3:0]  transform_word_bank,
    input  wire [7:0]  transform_twiddle_address,
    input  wire        store_issue,
    input  wire [3:0]  store_bank_enable,
    input  wire [7:0]  store_bank_address,
    input  wire [3:0]  store_word_bank,
    output reg  [3:0]  bank_read_enable,
    output reg  [31:0] bank_read_address,
    output reg         twiddle_read_enable,
    output reg  [7:0]  twiddle_address,
    output reg  [3:0]  word_bank
);

    // The crossbar select is registered a cycle ahead of the read data,
    // which arrives only in the second half of its cycle.
    reg [3:0] issue_word_bank;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            bank_read_enable    <= 4'd0;
            bank_read_address   <= 32'd0;
            twiddle_read_enable <= 1'b0;
            twiddle_address     <= 8'd0;
            issue_word_bank     <= 4'd0;
            word_bank           <= 4'd0;
        end else begin
            if (transform_issue) begin
                bank_read_enable    <= transform_bank_enable;
                bank_read_address   <= {transform_slot, transform_bank_address[19:15],
                                        transform_slot, transform_bank_address[14:10],
                                        transform_slot, transform_bank_address[9:5],
                                        transform_slot, transform_bank_address[4:0]};
                twiddle_read_enable <= 1'b1;
                issue_word_bank     <= transform_word_bank;
            end else if (store_issue) begin
                bank_read_enable    <= store_bank_enable;
                bank_read_address   <= {4{store_bank_address}};
                twiddle_read_enable <= 1'b0;
                issue_word_bank     <= store_word_bank;
            end else begin
                bank_read_enable    <= 4'd0;
                twiddle_read_enable <= 1'b0;
            end
            if (transform_issue) begin
                twiddle_address <= transform_twiddle_address;
            end
            word_bank <= issue_word_bank;
        end
    end

endmodule
