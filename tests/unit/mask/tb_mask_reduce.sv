// ---------------------------------------------------------------
// tb_mask_reduce.sv : mask reduction against random_bits mod q
// ---------------------------------------------------------------

`timescale 1ns / 1ps

module tb_mask_reduce;

    localparam int MODULUS      = 3329;
    localparam int LATENCY      = 3;
    localparam int INPUT_RANGE  = 1 << 24;
    localparam int REPORT_LIMIT = 10;

    // ---------------------------------------------------------------
    // Device under test
    // ---------------------------------------------------------------

    reg         clk = 1'b0;
    reg  [23:0] random_bits;
    wire [11:0] mask;

`ifdef FAULT_RANDOM_BIT
    wire [23:0] device_bits = random_bits ^ 24'h001000;
`else
    wire [23:0] device_bits = random_bits;
`endif

    mask_reduce dut (
        .clk         (clk),
        .random_bits (device_bits),
        .mask        (mask)
    );

    always #5 clk = ~clk;

    // ---------------------------------------------------------------
    // Input sequence
    // ---------------------------------------------------------------

    // Exhaustive by default. With +random=N: N random values, then every
    // value within 2 of a multiple of q, then the top of the range.
    longint unsigned random_state;
    int              random_count;
    int              total;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state[47:16];
    endfunction

    function automatic int input_value(int index);
        int candidate;
        if (random_count == 0)
            return index;
        if (index < random_count)
            return next_random() % INPUT_RANGE;
        index -= random_count;
        candidate = (index / 5) * MODULUS + index % 5 - 2;
        if (candidate < 0 || candidate >= INPUT_RANGE)
            return INPUT_RANGE - 1 - index % 5;
        return candidate;
    endfunction

    // ---------------------------------------------------------------
    // Run
    // ---------------------------------------------------------------

    int history [LATENCY + 1];
    int errors = 0;
    int seed;
    int value;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("random=%d", random_count))
            random_count = 0;
        random_state = 64'h9e3779b97f4a7c15 ^ longint'(seed);
        total = random_count == 0 ? INPUT_RANGE : random_count + 5 * (INPUT_RANGE / MODULUS + 1);

        if (dut.MASK_LATENCY != LATENCY) begin
            $display("FAIL tb_mask_reduce: MASK_LATENCY is %0d, the bench expects %0d", dut.MASK_LATENCY, LATENCY);
            $fatal(1);
        end

        random_bits = '0;
        @(posedge clk);
        #1;

        // Value k is driven just after edge k and must be the mask from
        // edge k + LATENCY on
        for (int k = 0; k < total + LATENCY; k++) begin
            value = k < total ? input_value(k) : 0;
            random_bits = value[23:0];
            for (int stage = LATENCY; stage > 0; stage--)
                history[stage] = history[stage - 1];
            history[0] = value;
            @(posedge clk);
            #1;
            if (k >= LATENCY - 1 && k - (LATENCY - 1) < total && ($isunknown(mask) || int'(mask) != history[LATENCY - 1] % MODULUS)) begin
                errors++;
                if (errors <= REPORT_LIMIT)
                    $display("mismatch: random_bits %06h gave mask %0d, expected %0d", history[LATENCY - 1], mask,
                             history[LATENCY - 1] % MODULUS);
            end
        end

        if (errors == 0) begin
            $display("PASS tb_mask_reduce: %0d inputs, latency %0d, seed %0d", total, LATENCY, seed);
            $finish;
        end else begin
            $display("FAIL tb_mask_reduce: %0d mismatches in %0d inputs, seed %0d", errors, total, seed);
            $fatal(1);
        end
    end

endmodule
