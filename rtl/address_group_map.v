// ---------------------------------------------------------------
// address_group_map.v : banks, addresses and twiddles of one group
// ---------------------------------------------------------------

module address_group_map (
    input  wire [4:0]  group,
    input  wire [2:0]  partner,
    input  wire        inverse,
    output wire [19:0] bank_address,
    output wire [7:0]  bank_select,
    output wire [7:0]  word_bank,
    output wire [7:0]  twiddle_address_first,
    output wire [7:0]  twiddle_address_second
);

    // Word i of a group is {word pair, bottom}: 0 and 1 form word pair 0,
    // 2 and 3 word pair 1. The partner bit m splits top from bottom and the
    // neighbour bit n splits the two word pairs.

    reg  [2:0] neighbour;
    reg  [6:0] base;
    reg  [6:0] forward_first;
    reg  [6:0] forward_second;
    reg  [6:0] inverse_mask;

    wire [6:0] partner_bit;
    wire [6:0] neighbour_bit;
    wire [1:0] base_bank;
    wire       partner_odd;

    // Neighbour bit and group base word
    always @(*) begin
        case (partner)
            3'd0:    neighbour = 3'd1;
            3'd1:    neighbour = 3'd2;
            3'd2:    neighbour = 3'd3;
            3'd3:    neighbour = 3'd4;
            3'd4:    neighbour = 3'd5;
            3'd5:    neighbour = 3'd6;
            default: neighbour = 3'd5;
        endcase
    end

    always @(*) begin
        case (partner)
            3'd0:    base = {group[4:0], 2'b00};
            3'd1:    base = {group[4:1], 2'b00, group[0]};
            3'd2:    base = {group[4:2], 2'b00, group[1:0]};
            3'd3:    base = {group[4:3], 2'b00, group[2:0]};
            3'd4:    base = {group[4],   2'b00, group[3:0]};
            default: base = {2'b00, group[4:0]};
        endcase
    end

    assign partner_bit   = 7'd1 << partner;
    assign neighbour_bit = 7'd1 << neighbour;

    // Banks
    // Bank bit 1 is the parity of the odd word bits and bit 0 that of the
    // even ones. m and n are adjacent, so each flips a different bank bit.
    assign base_bank   = {base[1] ^ base[3] ^ base[5], base[0] ^ base[2] ^ base[4] ^ base[6]};
    assign partner_odd = partner[0];

    assign word_bank[1:0] = base_bank;
    assign word_bank[3:2] = base_bank ^ (partner_odd ? 2'b10 : 2'b01);
    assign word_bank[5:4] = base_bank ^ (partner_odd ? 2'b01 : 2'b10);
    assign word_bank[7:6] = base_bank ^ 2'b11;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            wire [1:0] offset;
            wire       bottom;
            wire       second_pair;
            wire [6:2] word;

            assign offset      = b[1:0] ^ base_bank;
            assign bottom      = partner_odd ? offset[1] : offset[0];
            assign second_pair = partner_odd ? offset[0] : offset[1];
            assign word        = base[6:2] | (bottom ? partner_bit[6:2] : 5'd0) | (second_pair ? neighbour_bit[6:2] : 5'd0);

            assign bank_select[2*b+1:2*b]  = {second_pair, bottom};
            assign bank_address[5*b+4:5*b] = word[6:2];
        end
    endgenerate

    // Twiddle addresses
    // Forward index (64 >> m) + (top >> (m + 1)); the inverse index
    // 128 + (128 >> m) - 1 - block is the forward one with the block bits
    // inverted.
    always @(*) begin
        case (partner)
            3'd0: begin
                forward_first  = {1'b1, base[6:1]};
                forward_second = {1'b1, base[6:2], 1'b1};
                inverse_mask   = 7'b0111111;
            end
            3'd1: begin
                forward_first  = {2'b01, base[6:2]};
                forward_second = {2'b01, base[6:3], 1'b1};
                inverse_mask   = 7'b0011111;
            end
            3'd2: begin
                forward_first  = {3'b001, base[6:3]};
                forward_second = {3'b001, base[6:4], 1'b1};
                inverse_mask   = 7'b0001111;
            end
            3'd3: begin
                forward_first  = {4'b0001, base[6:4]};
                forward_second = {4'b0001, base[6:5], 1'b1};
                inverse_mask   = 7'b0000111;
            end
            3'd4: begin
                forward_first  = {5'b00001, base[6:5]};
                forward_second = {5'b00001, base[6], 1'b1};
                inverse_mask   = 7'b0000011;
            end
            3'd5: begin
                forward_first  = 7'b0000010;
                forward_second = 7'b0000011;
                inverse_mask   = 7'b0000001;
            end
            default: begin
                forward_first  = 7'b0000001;
                forward_second = 7'b0000001;
                inverse_mask   = 7'b0000000;
            end
        endcase
    end

    assign twiddle_address_first  = inverse ? {1'b1, forward_first ^ inverse_mask}  : {1'b0, forward_first};
    assign twiddle_address_second = inverse ? {1'b1, forward_second ^ inverse_mask} : {1'b0, forward_second};

endmodule
