// ---------------------------------------------------------------
// scan_tb.sv : scan shift, capture and scan exit on the netlist
// ---------------------------------------------------------------

`timescale 1ns/1ps

// Top level under test
`ifndef DUT_TOP
`define DUT_TOP irsina_ntt
`endif

module scan_tb;

    // CHAINS, LONGEST, LENGTH and chain_state come from the chain list
    `include "chains.svh"

    localparam int    Q            = 3329;
    localparam int    SHIFT_EXTRA  = 64;
    localparam int    LENGTH_SLACK = 8;
    localparam int    CAPTURES     = 4;
    localparam real   SHIFT_HALF   = 25.0;
    localparam real   FUNC_HALF    = 6.9445;
    localparam real   RING_HALF    = 20.0;
    localparam int    TIMEOUT_NS   = 3_000_000;

    // ---------------------------------------------------------------
    // Clocks, ports and the netlist
    // ---------------------------------------------------------------

    real core_half = SHIFT_HALF;
    reg  core_clk  = 1'b0;
    reg  ring_clk  = 1'b0;

    always #(core_half) core_clk = ~core_clk;
    always #(RING_HALF) ring_clk = ~ring_clk;

    reg          core_rst_n    = 1'b0;
    reg          ring_rst_n    = 1'b0;
    reg          load_valid    = 1'b0;
    reg  [95:0]  load_data     = '0;
    reg          store_ready   = 1'b1;
    reg          rand_valid    = 1'b0;
    reg  [255:0] rand_data     = '0;
    reg          ring_in_valid = 1'b0;
    reg  [7:0]   ring_in_data  = '0;
    reg          test_mode     = 1'b1;
    reg          scan_en       = 1'b1;
    reg  [15:0]  scan_in       = '0;

    wire         load_ready;
    wire         store_valid;
    wire [95:0]  store_data;
    wire         rand_ready;
    wire         ring_out_valid;
    wire [7:0]   ring_out_data;
    wire [15:0]  scan_out;

    `DUT_TOP dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .load_valid     (load_valid),
        .load_ready     (load_ready),
        .load_data      (load_data),
        .store_valid    (store_valid),
        .store_ready    (store_ready),
        .store_data     (store_data),
        .rand_valid     (rand_valid),
        .rand_ready     (rand_ready),
        .rand_data      (rand_data),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    int    errors = 0;
    string vectors;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("SCAN FAIL %s", message);
        end
    endtask

    initial begin
        #(TIMEOUT_NS);
        $display("SCAN FAIL time-out at %0t", $time);
        $fatal(1);
    end

    // ---------------------------------------------------------------
    // Shift through every chain
    // ---------------------------------------------------------------

    localparam int SHIFT_CYCLES = 2 * (LONGEST + SHIFT_EXTRA);

    bit pattern [CHAINS][SHIFT_CYCLES];
    bit observed [CHAINS][SHIFT_CYCLES + 1];

    task automatic shift_test();
        int measured;
        int fits;
        bit same;

        // Alternating, then random
        for (int k = 0; k < CHAINS; k++) begin
            for (int m = 0; m < SHIFT_CYCLES; m++) begin
                pattern[k][m] = (m < SHIFT_CYCLES / 2) ? bit'((m + k) % 2) : bit'($urandom_range(1));
            end
        end

        for (int m = 0; m <= SHIFT_CYCLES; m++) begin
            @(negedge core_clk);
            for (int k = 0; k < CHAINS; k++) begin
                observed[k][m] = scan_out[k];
                if (m < SHIFT_CYCLES) begin
                    scan_in[k] = pattern[k][m];
                end
            end
        end

        // Bit m - L at every cycle, and no other length fits the random part
        for (int k = 0; k < CHAINS; k++) begin
            int wrong = 0;
            for (int m = LENGTH[k]; m <= SHIFT_CYCLES; m++) begin
                if (observed[k][m] !== pattern[k][m - LENGTH[k]]) begin
                    wrong++;
                end
            end
            fits  = 0;
            measured = -1;
            for (int length = 1; length <= LONGEST + LENGTH_SLACK; length++) begin
                same = 1'b1;
                for (int m = SHIFT_CYCLES / 2 + LONGEST + LENGTH_SLACK; m <= SHIFT_CYCLES; m++) begin
                    if (observed[k][m] !== pattern[k][m - length]) begin
                        same = 1'b0;
                    end
                end
                if (same) begin
                    fits++;
                    measured = length;
                end
            end
            $display("chain %2d  length %3d  measured %3d  wrong bits %0d", k, LENGTH[k], measured, wrong);
            if (wrong != 0) begin
                fail($sformatf("chain %0d: %0d shifted bits differ from the pattern", k, wrong));
            end
            if (fits != 1 || measured != LENGTH[k]) begin
                fail($sformatf("chain %0d: measured length %0d (%0d fits), chain list gives %0d",
                               k, measured, fits, LENGTH[k]));
            end
        end
    endtask

    // ---------------------------------------------------------------
    // Load, capture, unload
    // ---------------------------------------------------------------

    logic [LONGEST-1:0] shifted_in [CHAINS];
    logic [LONGEST-1:0] captured [CHAINS];

    task automatic capture_test(input int round);
        int changed = 0;
        int wrong   = 0;

        scan_en = 1'b1;
        for (int m = 0; m < LONGEST; m++) begin
            @(negedge core_clk);
            for (int k = 0; k < CHAINS; k++) begin
                scan_in[k] = bit'($urandom_range(1));
            end
        end

        // One capture clock with scan_en low
        @(negedge core_clk);
        for (int k = 0; k < CHAINS; k++) begin
            shifted_in[k] = chain_state[k];
        end
        scan_en = 1'b0;
        @(negedge core_clk);
        scan_en = 1'b1;
        for (int k = 0; k < CHAINS; k++) begin
            captured[k] = chain_state[k];
            for (int j = 1; j < LENGTH[k]; j++) begin
                if (captured[k][j] !== shifted_in[k][j - 1]) begin
                    changed++;
                end
            end
        end

        // Unload: after j shifts the output shows flop L - 1 - j
        for (int j = 0; j < LONGEST; j++) begin
            for (int k = 0; k < CHAINS; k++) begin
                if (j < LENGTH[k] && scan_out[k] !== captured[k][LENGTH[k] - 1 - j]) begin
                    wrong++;
                    if (wrong <= 5) begin
                        fail($sformatf("capture %0d: chain %0d bit %0d shifted out %b, flop held %b",
                                       round, k, LENGTH[k] - 1 - j, scan_out[k],
                                       captured[k][LENGTH[k] - 1 - j]));
                    end
                end
                scan_in[k] = 1'b0;
            end
            @(negedge core_clk);
        end
        $display("capture %0d: %0d flops took functional data, %0d unloaded bits differ", round, changed, wrong);
        if (wrong != 0) begin
            fail($sformatf("capture %0d: %0d unloaded bits differ from the captured flops", round, wrong));
        end
        if (changed == 0) begin
            fail($sformatf("capture %0d: no flop captured functional data", round));
        end
    endtask

    // ---------------------------------------------------------------
    // Ring requests
    // ---------------------------------------------------------------

    byte unsigned reply_frames [$][$];
    byte unsigned reply_bytes [$];

    always @(negedge ring_clk) begin
        if (ring_out_valid === 1'b1) begin
            reply_bytes.push_back(ring_out_data);
        end else if (reply_bytes.size() != 0) begin
            reply_frames.push_back(reply_bytes);
            reply_bytes = {};
        end
    end

    task automatic request(input byte unsigned frame [$], output byte unsigned reply [$]);
        int waited = 0;
        reply_frames = {};
        foreach (frame[i]) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data  = frame[i];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = 8'h00;
        while (reply_frames.size() == 0 && waited < 20) begin
            @(negedge ring_clk);
            waited++;
        end
        if (reply_frames.size() == 0) begin
            fail("no reply on the ring");
            reply = {};
        end else begin
            reply = reply_frames.pop_front();
        end
        repeat (2) @(negedge ring_clk);
    endtask

    task automatic command(input byte unsigned opcode, input byte unsigned slot);
        byte unsigned reply [$];
        for (int attempt = 0; attempt < 200; attempt++) begin
            request('{8'h21, opcode, slot, 8'h00}, reply);
            if (reply.size() == 4 && reply[0] == 8'hA1 && reply[3] == 8'h01) begin
                return;
            end
            if (reply.size() != 4 || reply[3] == 8'h04) begin
                fail($sformatf("command %0d: reply %p", opcode, reply));
                return;
            end
        end
        fail($sformatf("command %0d refused 200 times", opcode));
    endtask

    task automatic wait_idle();
        byte unsigned reply [$];
        for (int attempt = 0; attempt < 500; attempt++) begin
            request('{8'h21, 8'h06, 8'h00, 8'h00, 8'h00, 8'h00}, reply);
            if (reply.size() == 6 && reply[2][0] == 1'b0 && reply[3] == 8'h00) begin
                return;
            end
        end
        fail("the core stayed busy");
    endtask

    // ---------------------------------------------------------------
    // Load, store and randomness ports
    // ---------------------------------------------------------------

    logic [31:0] twiddle_words [256];
    logic [11:0] polynomial [256];
    logic [11:0] expected [256];
    logic [11:0] stored [256];
    int          stored_beats = 0;
    bit          ports_on     = 1'b0;

    task automatic load_beats(input int count, input bit twiddle);
        int j = 0;
        bit taken;
        @(negedge core_clk);
        while (j < count) begin
            if (twiddle) begin
                load_data = {64'h0, twiddle_words[j]};
            end else begin
                for (int k = 0; k < 4; k++) begin
                    int x  = polynomial[4 * j + k];
                    int x0 = $urandom_range(Q - 1);
                    int x1 = (x - x0 + Q) % Q;
                    load_data[24 * k +: 24] = {12'(x1), 12'(x0)};
                end
            end
            load_valid = 1'b1;
            taken = 1'b0;
            while (!taken) begin
                taken = (load_ready === 1'b1);
                @(negedge core_clk);
            end
            j++;
        end
        load_valid = 1'b0;
    endtask

    always @(negedge core_clk) begin
        if (ports_on && rand_valid && rand_ready === 1'b1) begin
            for (int i = 0; i < 8; i++) begin
                rand_data[32 * i +: 32] = $urandom;
            end
        end
        if (ports_on && store_valid === 1'b1 && store_ready) begin
            for (int k = 0; k < 4; k++) begin
                if (stored_beats < 64) begin
                    stored[4 * stored_beats + k] = store_data[24 * k +: 12] ^ store_data[24 * k + 12 +: 12];
                end
            end
            stored_beats++;
        end
    end

    // ---------------------------------------------------------------
    // Scan exit and a transform
    // ---------------------------------------------------------------

    task automatic transform_vector(input int vector, input int slot);
        int wrong = 0;

        $readmemh($sformatf("%s/poly_%0d.hex", vectors, vector), polynomial);
        $readmemh($sformatf("%s/ntt_%0d.hex", vectors, vector), expected);
        command(8'h01, 8'(slot));
        load_beats(64, 1'b0);
        wait_idle();
        command(8'h03, 8'(slot));
        wait_idle();
        stored_beats = 0;
        command(8'h05, 8'(slot));
        wait_idle();

        if (stored_beats != 64) begin
            fail($sformatf("STORE gave %0d beats, not 64", stored_beats));
        end
        for (int i = 0; i < 256; i++) begin
            if (stored[i] !== expected[i]) begin
                wrong++;
                if (wrong <= 5) begin
                    fail($sformatf("vector %0d coefficient %0d: stored %0d, expected %0d",
                                   vector, i, stored[i], expected[i]));
                end
            end
        end
        $display("scan exit: LOAD, NTT, STORE of vector %0d on slot %0d, %0d of 256 coefficients differ",
                 vector, slot, wrong);
    endtask

    task automatic exit_test();

        // Resets first, then the mode pins, then the release
        @(negedge core_clk);
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (2) @(negedge core_clk);
        test_mode = 1'b0;
        scan_en   = 1'b0;
        scan_in   = '0;
        core_half = FUNC_HALF;
        #400;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (8) @(negedge ring_clk);

        for (int i = 0; i < 8; i++) begin
            rand_data[32 * i +: 32] = $urandom;
        end
        rand_valid = 1'b1;
        ports_on   = 1'b1;

        // Twiddles reloaded, then the vector of the scan exit and a random one
        command(8'h02, 8'h00);
        load_beats(256, 1'b1);
        wait_idle();
        transform_vector(1, 3);
        transform_vector(3, 5);
    endtask

    // ---------------------------------------------------------------
    // Sequence
    // ---------------------------------------------------------------

    initial begin
        if (!$value$plusargs("vectors=%s", vectors)) begin
            vectors = "tests/cases";
        end
        $readmemh({vectors, "/twiddle.hex"}, twiddle_words);

        // Mode pins set while both resets are asserted, then released
        test_mode = 1'b1;
        scan_en   = 1'b1;
        #400;
        @(negedge core_clk);
        ring_rst_n = 1'b1;
        core_rst_n = 1'b1;

        shift_test();
        for (int round = 0; round < CAPTURES; round++) begin
            capture_test(round);
        end
        exit_test();

        if (errors == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
