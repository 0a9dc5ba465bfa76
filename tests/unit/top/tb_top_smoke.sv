// ---------------------------------------------------------------
// tb_top_smoke.sv : ring commands through the whole tile
// ---------------------------------------------------------------

`timescale 1ns / 1ps

module tb_top_smoke;

    localparam real CORE_PERIOD = 13.333;
    localparam real RING_PERIOD = 40.0;
    localparam int  Q           = 3329;
    localparam int  BOUND       = 300;

    // ---------------------------------------------------------------
    // Clocks, resets and the tile
    // ---------------------------------------------------------------

    logic         core_clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         load_valid = 1'b0;
    logic         load_ready;
    logic [95:0]  load_data = '0;
    logic         store_valid;
    logic         store_ready = 1'b0;
    logic [95:0]  store_data;
    logic         rand_valid = 1'b0;
    logic         rand_ready;
    logic [255:0] rand_data = '0;
    logic         ring_in_valid = 1'b0;
    logic [7:0]   ring_in_data = 8'd0;
    logic         ring_out_valid;
    logic [7:0]   ring_out_data;
    logic [15:0]  scan_out;

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

    irsina_ntt u_dut (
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
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (16'd0),
        .scan_out       (scan_out)
    );

    // ---------------------------------------------------------------
    // Vectors
    // ---------------------------------------------------------------

    logic [31:0] twiddle_words [0:255];
    logic [11:0] poly_1 [0:255];
    logic [11:0] poly_3 [0:255];
    logic [11:0] poly_4 [0:255];
    logic [11:0] ntt_1 [0:255];
    logic [11:0] ntt_3 [0:255];
    logic [11:0] intt_4 [0:255];

    int errors = 0;
    int fault  = 0;

    function automatic void fail(input string message);
        $display("error: %s", message);
        errors++;
    endfunction

    // ---------------------------------------------------------------
    // Core cycle count and randomness source
    // ---------------------------------------------------------------

    longint       cycle = 0;
    longint       rand_times [$];
    logic [255:0] rand_beats [$];
    int     rand_stall_percent = 0;

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
    end

    always @(posedge core_clk) begin
        if (rand_valid && rand_ready) begin
            rand_times.push_back(cycle);
            rand_beats.push_back(rand_data);
        end
        if (!rand_valid || rand_ready) begin
            rand_valid <= ($urandom_range(99) >= rand_stall_percent);
            for (int i = 0; i < 8; i++) begin
                rand_data[32*i +: 32] <= $urandom;
            end
        end
    end

    // ---------------------------------------------------------------
    // Load source
    // ---------------------------------------------------------------

    logic [95:0] load_beats [$];
    logic [95:0] polynomial_beats [$];

    always @(posedge core_clk) begin
        if (load_valid && load_ready) begin
            void'(load_beats.pop_front());
        end
        if (!load_valid || load_ready) begin
            if (load_beats.size() > 0 && $urandom_range(9) != 0) begin
                load_valid <= 1'b1;
                load_data  <= load_beats[0];
            end else begin
                load_valid <= 1'b0;
            end
        end
    end

    function automatic int reduce_share(int share);
        return (share >= Q) ? share - Q : share;
    endfunction

    task automatic queue_polynomial(input logic [11:0] poly [0:255]);
        for (int j = 0; j < 64; j++) begin
            logic [95:0] beat;
            for (int k = 0; k < 4; k++) begin
                int x;
                int share0;
                int share1;
                x      = poly[4*j+k];
                share0 = $urandom_range(4095);
                share1 = (x - reduce_share(share0) + Q) % Q;
                if (share1 + Q <= 4095 && $urandom_range(1) == 1) begin
                    share1 = share1 + Q;
                end
                beat[24*k +: 12]    = share0[11:0];
                beat[24*k+12 +: 12] = share1[11:0];
            end
            load_beats.push_back(beat);
            polynomial_beats.push_back(beat);
        end
    endtask

    task automatic queue_twiddles();
        for (int i = 0; i < 256; i++) begin
            logic [95:0] beat;
            beat       = {$urandom, $urandom, $urandom};
            beat[31:0] = twiddle_words[i];
            load_beats.push_back(beat);
        end
    endtask

    // ---------------------------------------------------------------
    // Store sink
    // ---------------------------------------------------------------

    logic [11:0] stored [$];
    int          store_stall_percent = 30;

    always @(posedge core_clk) begin
        if (store_valid && store_ready) begin
            for (int k = 0; k < 4; k++) begin
                logic [11:0] b0;
                logic [11:0] b1;
                b0 = store_data[24*k +: 12];
                b1 = store_data[24*k+12 +: 12];
                stored.push_back(b0 ^ b1);
            end
        end
        store_ready <= ($urandom_range(99) >= store_stall_percent);
    end

    // ---------------------------------------------------------------
    // Control ring
    // ---------------------------------------------------------------

    logic [7:0] reply_frame [$];
    logic [7:0] replies [$][$];

    always @(posedge ring_clk) begin
        if (ring_out_valid) begin
            reply_frame.push_back(ring_out_data);
        end else if (reply_frame.size() > 0) begin
            replies.push_back(reply_frame);
            reply_frame = {};
        end
    end

    task automatic ring_request(input logic [7:0] request [$], output logic [7:0] reply [$]);
        int waited;
        foreach (request[i]) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_data  = request[i];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_data  = 8'd0;
        waited = 0;
        while (replies.size() == 0 && waited < 20) begin
            @(negedge ring_clk);
            waited++;
        end
        if (replies.size() == 0) begin
            fail($sformatf("no reply to request 0x%02h", request[1]));
            reply = {};
        end else begin
            reply = replies.pop_front();
        end
        repeat (2) @(negedge ring_clk);
    endtask

    task automatic command(input logic [7:0] opcode, input logic [7:0] slot);
        logic [7:0] reply [$];
        int tries;
        tries = 0;
        forever begin
            ring_request('{8'h21, opcode, slot, 8'h00}, reply);
            if (reply.size() != 4 || reply[0] != 8'hA1 || reply[1] != opcode || reply[2] != slot) begin
                fail($sformatf("bad reply to command 0x%02h", opcode));
                return;
            end
            if (reply[3] == 8'h01) begin
                $display("command 0x%02h slot %0d accepted at core cycle %0d", opcode, slot, cycle);
                return;
            end
            if (reply[3] != 8'h02 || tries > 2000) begin
                fail($sformatf("command 0x%02h refused with 0x%02h", opcode, reply[3]));
                return;
            end
            tries++;
            repeat (4) @(negedge ring_clk);
        end
    endtask

    task automatic read_status(output logic [7:0] flags, output logic [15:0] count);
        logic [7:0] reply [$];
        ring_request('{8'h21, 8'h06, 8'h00, 8'h00, 8'h00, 8'h00}, reply);
        if (reply.size() != 6) begin
            fail($sformatf("STATUS reply has %0d bytes", reply.size()));
            flags = 8'hff;
            count = 16'd0;
        end else begin
            flags = reply[2];
            count = {reply[4], reply[5]};
        end
    endtask

    // ---------------------------------------------------------------
    // Result check
    // ---------------------------------------------------------------

    task automatic check_polynomial(input string name, input int offset, input logic [11:0] expected [0:255]);
        int wrong;
        wrong = 0;
        for (int i = 0; i < 256; i++) begin
            logic [11:0] want;
            want = expected[i];
            if (fault != 0 && i == 17) begin
                want = (want + 1) % Q;
            end
            if (stored[offset + i] !== want) begin
                if (wrong < 4) begin
                    $display("%s coefficient %0d: got %0d, expected %0d", name, i, stored[offset + i], want);
                end
                wrong++;
            end
        end
        $display("%s: %0d of 256 coefficients wrong", name, wrong);
        errors += wrong;
    endtask

    // ---------------------------------------------------------------
    // Dump for the masking check
    // ---------------------------------------------------------------

    // Loaded shares, the transforms' randomness beats and the banks'
    // final share words, for the reference model's masked transform
    function automatic logic [31:0] bank_word(input int share, input int bank, input int address);
        case ({share[0], bank[1:0]})
            3'd0:    return u_dut.u_coef_share0_bank0.u_macro.mem[address];
            3'd1:    return u_dut.u_coef_share0_bank1.u_macro.mem[address];
            3'd2:    return u_dut.u_coef_share0_bank2.u_macro.mem[address];
            3'd3:    return u_dut.u_coef_share0_bank3.u_macro.mem[address];
            3'd4:    return u_dut.u_coef_share1_bank0.u_macro.mem[address];
            3'd5:    return u_dut.u_coef_share1_bank1.u_macro.mem[address];
            3'd6:    return u_dut.u_coef_share1_bank2.u_macro.mem[address];
            default: return u_dut.u_coef_share1_bank3.u_macro.mem[address];
        endcase
    endfunction

    task automatic write_dump(input string path);
        int file;
        int slots [3];
        slots = '{1, 3, 4};
        file = $fopen(path, "w");
        foreach (polynomial_beats[i]) begin
            $fdisplay(file, "load %0d %0d %024h", slots[i / 64], i % 64, polynomial_beats[i]);
        end
        for (int i = 0; i < 672 && i < rand_beats.size(); i++) begin
            $fdisplay(file, "rand %0d %064h", i, rand_beats[i]);
        end
        foreach (slots[n]) begin
            for (int w = 0; w < 128; w++) begin
                int bank;
                int address;
                bank    = {w[1] ^ w[3] ^ w[5], w[0] ^ w[2] ^ w[4] ^ w[6]};
                address = slots[n] * 32 + w / 4;
                $fdisplay(file, "bank %0d %0d %08h %08h", slots[n], w, bank_word(0, bank, address), bank_word(1, bank, address));
            end
        end
        $fclose(file);
    endtask

    // ---------------------------------------------------------------
    // Sequence
    // ---------------------------------------------------------------

    initial begin
        logic [7:0]  flags;
        logic [15:0] count;
        longint      start_to_start;

        void'($value$plusargs("fault=%d", fault));
        $readmemh("tests/cases/twiddle.hex", twiddle_words);
        $readmemh("tests/cases/poly_1.hex", poly_1);
        $readmemh("tests/cases/poly_3.hex", poly_3);
        $readmemh("tests/cases/poly_4.hex", poly_4);
        $readmemh("tests/cases/ntt_1.hex", ntt_1);
        $readmemh("tests/cases/ntt_3.hex", ntt_3);
        $readmemh("tests/cases/intt_4.hex", intt_4);

        // Resets
        #400;
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (10) @(negedge ring_clk);

        // Loads
        queue_twiddles();
        queue_polynomial(poly_1);
        queue_polynomial(poly_3);
        queue_polynomial(poly_4);
        command(8'h02, 8'h00);
        command(8'h01, 8'h01);
        command(8'h01, 8'h03);
        command(8'h01, 8'h04);

        // Transforms back to back. Randomness stalls in the first layers of
        // the first transform only, so the second and third run unhindered.
        rand_stall_percent = 20;
        fork
            begin
                wait (rand_times.size() >= 150);
                rand_stall_percent = 0;
            end
        join_none
        command(8'h03, 8'h01);
        command(8'h03, 8'h03);
        command(8'h04, 8'h04);

        // Stores with randomness and back-pressure stalls
        command(8'h05, 8'h01);
        command(8'h05, 8'h03);
        command(8'h05, 8'h04);

        fork
            begin
                wait (stored.size() > 0);
                rand_stall_percent = 20;
            end
        join_none

        fork
            begin
                wait (stored.size() == 768);
            end
            begin
                repeat (40000) @(posedge core_clk);
                fail($sformatf("stores incomplete: %0d coefficients", stored.size()));
            end
        join_any
        disable fork;

        repeat (20) @(negedge ring_clk);
        read_status(flags, count);

        if (stored.size() == 768) begin
            check_polynomial("NTT of poly_1", 0, ntt_1);
            check_polynomial("NTT of poly_3", 256, ntt_3);
            check_polynomial("INTT of poly_4", 512, intt_4);
        end

        // Start to start at the randomness port: beat 224 opens the second
        // transform and beat 448 the third.
        if (rand_times.size() > 448) begin
            start_to_start = rand_times[448] - rand_times[224];
            $display("transform start to start: %0d cycles (bound %0d)", start_to_start, BOUND);
            if (start_to_start > BOUND) begin
                fail("transform start to start above the bound");
            end
        end else begin
            fail($sformatf("only %0d randomness beats taken", rand_times.size()));
        end

        $display("randomness beats taken: %0d", rand_times.size());
        $display("STATUS flags 0x%02h, transform cycles %0d", flags, count);
        // refused (bit 2) is expected: the queue was full for some requests
        if ((flags & 8'h3b) != 8'h00 || count != 16'd280) begin
            fail("STATUS differs from idle with count 280");
        end

        begin
            string dump;
            if ($value$plusargs("dump=%s", dump)) begin
                write_dump(dump);
            end
        end

        if (load_beats.size() != 0) begin
            fail($sformatf("%0d load beats left", load_beats.size()));
        end

        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed");
        end
        $finish;
    end

    initial begin
        #3ms;
        $display("time-out");
        $display("0 passed, 1 failed");
        $finish;
    end

endmodule
