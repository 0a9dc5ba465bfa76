// ---------------------------------------------------------------
// dom_lane.v : one converter lane, arithmetic to Boolean shares
// ---------------------------------------------------------------

module dom_lane (
    input  wire        clk,
    input  wire [11:0] in_share0,
    input  wire [11:0] in_share1,
    input  wire [45:0] fresh,
    output wire [11:0] out_share0,
    output wire [11:0] out_share1
);

    // 2^12 - q: share 1 plus this bias carries out of bit 11 exactly when
    // x0 + x1 >= q, and its low bits are then those of x0 + x1 - q.
    localparam [11:0] BIAS = 12'd767;

    // Fresh bit fields
    wire [11:0] remask_fresh;
    wire [10:0] sum_fresh;
    wire [11:0] difference_fresh;
    wire [10:0] select_fresh;

    assign remask_fresh     = fresh[11:0];
    assign sum_fresh        = fresh[22:12];
    assign difference_fresh = fresh[34:23];
    assign select_fresh     = fresh[45:35];

    // ---------------------------------------------------------------
    // Operand pipeline: stage k holds bits [11:k]
    // ---------------------------------------------------------------

    // The remask register is the first register of share 0, so that no cone
    // after it holds x0 and the mask apart.
    genvar k;
    genvar i;
    generate
        for (k = 0; k < 12; k = k + 1) begin : operand_stage
            reg [11:k] share0_remasked;
            reg [11:k] share1_input;
            reg [11:k] share1_mask;

            if (k == 0) begin : load
                always @(posedge clk) begin
                    share0_remasked <= in_share0 ^ remask_fresh;
                end

                always @(posedge clk) begin
                    share1_input <= in_share1;
                    share1_mask  <= remask_fresh;
                end
            end else begin : shift
                always @(posedge clk) begin
                    share0_remasked <= operand_stage[k-1].share0_remasked[11:k];
                end

                always @(posedge clk) begin
                    share1_input <= operand_stage[k-1].share1_input[11:k];
                    share1_mask  <= operand_stage[k-1].share1_mask[11:k];
                end
            end
        end
    endgenerate

    // Biased share 1, x1 + 2^12 - q
    wire [11:0] share1_biased_next;

    assign share1_biased_next = operand_stage[0].share1_input + BIAS;

    generate
        for (k = 1; k < 12; k = k + 1) begin : biased_stage
            reg [11:k] share1_biased;

            if (k == 1) begin : load
                always @(posedge clk) begin
                    share1_biased <= share1_biased_next[11:1];
                end
            end else begin : shift
                always @(posedge clk) begin
                    share1_biased <= biased_stage[k-1].share1_biased[11:k];
                end
            end
        end
    endgenerate

    // Operand bits at the stage of their gadgets
    wire [11:0] remasked_share0;
    wire [11:0] input_share1;
    wire [11:0] mask_share1;
    wire [11:0] biased_share1;

    generate
        for (i = 0; i < 12; i = i + 1) begin : operand_bit
            assign remasked_share0[i] = operand_stage[i].share0_remasked[i];
            assign input_share1[i]    = operand_stage[i].share1_input[i];
            assign mask_share1[i]     = operand_stage[i].share1_mask[i];

            if (i == 0) begin : first
                assign biased_share1[i] = share1_biased_next[0];
            end else begin : later
                assign biased_share1[i] = biased_stage[i].share1_biased[i];
            end
        end
    endgenerate

    // ---------------------------------------------------------------
    // Carry chains: gadget i registers at the end of stage i
    // ---------------------------------------------------------------

    // Sum chain, x0 + x1: carry into bit i+1 is b ^ (a ^ b)(b ^ c), with
    // a ^ b the remasked propagate bit and b = x1 held in share 1 only.
    wire [11:1] sum_carry_share0;
    wire [11:1] sum_carry_share1;

    // Difference chain, x0 + x1 + 2^12 - q, same gadget with b the biased share
    wire [12:1] difference_carry_share0;
    wire [12:1] difference_carry_share1;

    dom_and_first u_sum_carry_first (
        .clk              (clk),
        .operand_a_share0 (remasked_share0[0]),
        .operand_a_share1 (mask_share1[0] ^ input_share1[0]),
        .operand_b_share1 (input_share1[0]),
        .offset_share1    (input_share1[0]),
        .fresh            (sum_fresh[0]),
        .result_share0    (sum_carry_share0[1]),
        .result_share1    (sum_carry_share1[1])
    );

    dom_and_first u_difference_carry_first (
        .clk              (clk),
        .operand_a_share0 (remasked_share0[0]),
        .operand_a_share1 (mask_share1[0] ^ biased_share1[0]),
        .operand_b_share1 (biased_share1[0]),
        .offset_share1    (biased_share1[0]),
        .fresh            (difference_fresh[0]),
        .result_share0    (difference_carry_share0[1]),
        .result_share1    (difference_carry_share1[1])
    );

    generate
        for (i = 1; i < 11; i = i + 1) begin : sum_bit
            dom_and u_sum_carry (
                .clk              (clk),
                .operand_a_share0 (remasked_share0[i]),
                .operand_a_share1 (mask_share1[i] ^ input_share1[i]),
                .operand_b_share0 (sum_carry_share0[i]),
                .operand_b_share1 (input_share1[i] ^ sum_carry_share1[i]),
                .offset_share0    (1'b0),
                .offset_share1    (input_share1[i]),
                .fresh            (sum_fresh[i]),
                .result_share0    (sum_carry_share0[i+1]),
                .result_share1    (sum_carry_share1[i+1])
            );
        end

        for (i = 1; i < 12; i = i + 1) begin : difference_bit
            dom_and u_difference_carry (
                .clk              (clk),
                .operand_a_share0 (remasked_share0[i]),
                .operand_a_share1 (mask_share1[i] ^ biased_share1[i]),
                .operand_b_share0 (difference_carry_share0[i]),
                .operand_b_share1 (biased_share1[i] ^ difference_carry_share1[i]),
                .offset_share0    (1'b0),
                .offset_share1    (biased_share1[i]),
                .fresh            (difference_fresh[i]),
                .result_share0    (difference_carry_share0[i+1]),
                .result_share1    (difference_carry_share1[i+1])
            );
        end
    endgenerate

    // ---------------------------------------------------------------
    // Sum and toggle bits: stage k holds bits [k-1:0]
    // ---------------------------------------------------------------

    // Sum bit s = x0 + x1, toggle bit t = s ^ (x0 + x1 - q), each formed in
    // the stage where its carries arrive and then held until the select.
    wire [11:0] sum_share0;
    wire [11:0] sum_share1;
    wire [11:1] toggle_share0;
    wire [11:1] toggle_share1;

    assign sum_share0[0] = remasked_share0[0];
    assign sum_share1[0] = mask_share1[0] ^ input_share1[0];

    generate
        for (i = 1; i < 12; i = i + 1) begin : result_bit
            assign sum_share0[i]    = remasked_share0[i] ^ sum_carry_share0[i];
            assign sum_share1[i]    = mask_share1[i] ^ input_share1[i] ^ sum_carry_share1[i];
            assign toggle_share0[i] = sum_carry_share0[i] ^ difference_carry_share0[i];
            assign toggle_share1[i] = input_share1[i] ^ biased_share1[i] ^ sum_carry_share1[i] ^ difference_carry_share1[i];
        end

        for (k = 1; k < 13; k = k + 1) begin : result_stage
            reg [k-1:0] share0_sum;
            reg [k-1:0] share1_sum;

            if (k == 1) begin : load
                always @(posedge clk) begin
                    share0_sum <= sum_share0[0];
                end

                always @(posedge clk) begin
                    share1_sum <= sum_share1[0];
                end
            end else begin : shift
                reg [k-1:1] share0_toggle;
                reg [k-1:1] share1_toggle;

                always @(posedge clk) begin
                    share0_sum <= {sum_share0[k-1], result_stage[k-1].share0_sum};
                end

                always @(posedge clk) begin
                    share1_sum <= {sum_share1[k-1], result_stage[k-1].share1_sum};
                end

                if (k == 2) begin : load_toggle
                    always @(posedge clk) begin
                        share0_toggle <= toggle_share0[1];
                    end

                    always @(posedge clk) begin
                        share1_toggle <= toggle_share1[1];
                    end
                end else begin : shift_toggle
                    always @(posedge clk) begin
                        share0_toggle <= {toggle_share0[k-1], result_stage[k-1].shift.share0_toggle};
                    end

                    always @(posedge clk) begin
                        share1_toggle <= {toggle_share1[k-1], result_stage[k-1].shift.share1_toggle};
                    end
                end
            end
        end
    endgenerate

    // ---------------------------------------------------------------
    // Select: output = s ^ (s >= q) t
    // ---------------------------------------------------------------

    // The difference chain's carry out of bit 11 is the flag s >= q
    wire        reduce_share0;
    wire        reduce_share1;
    wire [11:0] sum_final_share0;
    wire [11:0] sum_final_share1;
    wire [11:1] toggle_final_share0;
    wire [11:1] toggle_final_share1;
    wire [11:0] output_next_share0;
    wire [11:0] output_next_share1;

    assign reduce_share0       = difference_carry_share0[12];
    assign reduce_share1       = difference_carry_share1[12];
    assign sum_final_share0    = result_stage[12].share0_sum;
    assign sum_final_share1    = result_stage[12].share1_sum;
    assign toggle_final_share0 = result_stage[12].shift.share0_toggle;
    assign toggle_final_share1 = result_stage[12].shift.share1_toggle;

    generate
        for (i = 1; i < 12; i = i + 1) begin : select_bit
            dom_and u_select (
                .clk              (clk),
                .operand_a_share0 (reduce_share0),
                .operand_a_share1 (reduce_share1),
                .operand_b_share0 (toggle_final_share0[i]),
                .operand_b_share1 (toggle_final_share1[i]),
                .offset_share0    (sum_final_share0[i]),
                .offset_share1    (sum_final_share1[i]),
                .fresh            (select_fresh[i-1]),
                .result_share0    (output_next_share0[i]),
                .result_share1    (output_next_share1[i])
            );
        end
    endgenerate

    // Bit 0 toggles whenever q is subtracted, so it takes the flag linearly
    reg share0_first_bit;
    reg share1_first_bit;

    always @(posedge clk) begin
        share0_first_bit <= sum_final_share0[0] ^ reduce_share0;
    end

    always @(posedge clk) begin
        share1_first_bit <= sum_final_share1[0] ^ reduce_share1;
    end

    assign output_next_share0[0] = share0_first_bit;
    assign output_next_share1[0] = share1_first_bit;

    // ---------------------------------------------------------------
    // Output registers
    // ---------------------------------------------------------------

    reg [11:0] share0_output;
    reg [11:0] share1_output;

    always @(posedge clk) begin
        share0_output <= output_next_share0;
    end

    always @(posedge clk) begin
        share1_output <= output_next_share1;
    end

    assign out_share0 = share0_output;
    assign out_share1 = share1_output;

endmodule
