// ---------------------------------------------------------------
// tb_ring_reset_count.sv : the STATUS count across ring resets
// ---------------------------------------------------------------
//
// The interface document, section 3.3 (STATUS), says that a ring reset
// alone keeps the count of the last finished NTT or INTT, and section 3.4
// that the ring node takes a request from the fourth ring edge after
// ring_rst_n rises. This bench drives the tile at its ports only. It runs
// eight transforms; during each it gives four ring resets of the minimum
// length (section 2), each followed by a STATUS whose first byte is
// sampled at that fourth edge. Every count read so must be the one read
// before the transform or the one read after it, never 0, whatever the
// transform's write-back does while the ring domain refills its copy.
// The first reset of a transform waits until STATUS shows the core holding
// the command, so that no reset cuts its crossing (section 2.2); the phase
// of the resets moves by one ring period from one transform to the next.
//
// Plusargs: +period_ns=P sets the core clock (13.333 by default, the
// low-power part's 75 MHz; the ring runs at 25 MHz).

`timescale 1ns / 1ps

module tb_ring_reset_count;

    localparam real RING_PERIOD    = 40.0;
    localparam int  TRANSFORMS     = 8;
    localparam int  RESETS         = 4;

    // ---------------------------------------------------------------
    // Clocks, resets and the tile
    // ---------------------------------------------------------------

    real          core_period = 13.333;
    logic         core_clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         load_valid = 1'b0;
    logic         load_ready;
    logic [95:0]  load_data = '0;
    logic         store_valid;
    logic [95:0]  store_data;
    logic         rand_ready;
    logic [255:0] rand_data = '0;
    logic         ring_in_valid = 1'b0;
    logic [7:0]   ring_in_data = 8'd0;
    logic         ring_out_valid;
    logic [7:0]   ring_out_data;
    logic [15:0]  scan_out;

    initial begin
        void'($value$plusargs("period_ns=%f", core_period));
        forever #(core_period / 2.0) core_clk = ~core_clk;
    end

    initial begin
        #5.0;
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end

    irsina_ntt u_dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .load_valid     (load_valid),
        .load_ready     (load_ready),
        .load_data      (load_data),
        .store_valid    (store_valid),
        .store_ready    (1'b1),
        .store_data     (store_data),
        .rand_valid     (1'b1),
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

    int errors = 0;

    function automatic void fail(input string message);
        $display("error at %0t ps: %s", $time, message);
        errors++;
    endfunction

    // ---------------------------------------------------------------
    // Randomness and load sources
    // ---------------------------------------------------------------

    // Randomness is offered at every edge, so every transform runs unstalled.
    always @(posedge core_clk) begin
        if (rand_ready) begin
            for (int i = 0; i < 8; i++) begin
                rand_data[32*i +: 32] <= $urandom;
            end
        end
    end

    logic [95:0] load_beats [$];

    always @(posedge core_clk) begin
        if (load_valid && load_ready) begin
            void'(load_beats.pop_front());
        end
        if (!load_valid || load_ready) begin
            load_valid <= load_beats.size() > 0;
            load_data  <= load_beats.size() > 0 ? load_beats[0] : 96'd0;
        end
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

    // Bytes are driven after a falling edge and sampled at the next rising one.
    task automatic ring_request(input logic [7:0] request [$], output logic [7:0] reply [$]);
        int waited;
        replies = {};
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
            reply = {};
        end else begin
            reply = replies.pop_front();
        end
    endtask

    task automatic command(input logic [7:0] opcode, input logic [7:0] slot);
        logic [7:0] reply [$];
        for (int tries = 0; tries < 200; tries++) begin
            ring_request('{8'h21, opcode, slot, 8'h00}, reply);
            if (reply.size() != 4 || reply[0] != 8'hA1 || reply[1] != opcode || reply[2] != slot) begin
                fail($sformatf("no reply or a bad reply to command 0x%02h", opcode));
                return;
            end
            if (reply[3] == 8'h01) begin
                return;
            end
            if (reply[3] != 8'h02) begin
                fail($sformatf("command 0x%02h refused with 0x%02h", opcode, reply[3]));
                return;
            end
            repeat (4) @(negedge ring_clk);
        end
        fail($sformatf("command 0x%02h never accepted", opcode));
    endtask

    // ok is 0 when no whole reply came back.
    task automatic read_status(output logic [7:0] flags, output logic [15:0] count, output bit ok);
        logic [7:0] reply [$];
        ring_request('{8'h21, 8'h06, 8'h00, 8'h00, 8'h00, 8'h00}, reply);
        ok = reply.size() == 6 && reply[0] == 8'hA1 && reply[1] == 8'h06;
        flags = ok ? reply[2] : 8'h00;
        count = ok ? {reply[4], reply[5]} : 16'd0;
    endtask

    task automatic status(output logic [7:0] flags, output logic [15:0] count);
        bit ok;
        read_status(flags, count, ok);
        if (!ok) begin
            fail("STATUS not answered");
        end
    endtask

    // Busy (flags bit 0) until the core holds no command
    task automatic wait_idle();
        logic [7:0]  flags;
        logic [15:0] count;
        for (int tries = 0; tries < 400; tries++) begin
            status(flags, count);
            if (!flags[0]) begin
                return;
            end
        end
        fail("tile still busy");
    endtask

    // A ring reset of the minimum length, four ring periods from one falling
    // edge to another; the first rising edge after the release is edge 1.
    task automatic ring_reset();
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
    endtask

    // ---------------------------------------------------------------
    // Sequence
    // ---------------------------------------------------------------

    initial begin
        logic [31:0] twiddle_words [0:255];
        logic [11:0] poly [0:255];
        logic [7:0]  flags;
        logic [15:0] count;
        logic [15:0] count_before;
        logic [15:0] count_after;
        logic [15:0] counts [$];
        bit          ok;
        int          probes;
        int          kept;
        int          renewed;

        $readmemh("tests/cases/twiddle.hex", twiddle_words);
        $readmemh("tests/cases/poly_1.hex", poly);
        $display("ring reset count bench, core period %0.3f ns, ring period %0.1f ns", core_period, RING_PERIOD);

        #400;
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (10) @(negedge ring_clk);

        // Twiddles, then one polynomial in slot 1, share 1 zero
        for (int i = 0; i < 256; i++) begin
            load_beats.push_back({64'd0, twiddle_words[i]});
        end
        for (int j = 0; j < 64; j++) begin
            logic [95:0] beat;
            beat = '0;
            for (int k = 0; k < 4; k++) begin
                beat[24*k +: 12] = poly[4*j+k];
            end
            load_beats.push_back(beat);
        end
        command(8'h02, 8'h00);
        command(8'h01, 8'h01);
        command(8'h03, 8'h01);
        wait_idle();

        probes  = 0;
        kept    = 0;
        renewed = 0;
        for (int t = 0; t < TRANSFORMS; t++) begin
            status(flags, count_before);
            if (count_before == 16'd0) begin
                fail("STATUS count 0 with a transform finished since the core reset");
            end
            command(t % 2 == 0 ? 8'h04 : 8'h03, 8'h01);
            flags = 8'h00;
            for (int tries = 0; tries < 10 && !flags[0]; tries++) begin
                status(flags, count);
            end
            if (!flags[0]) begin
                fail("STATUS not busy with a transform accepted");
            end
            repeat (t) @(negedge ring_clk);
            counts = {};
            for (int r = 0; r < RESETS; r++) begin
                // The request's first byte is driven after edge 3 and sampled at edge 4.
                ring_reset();
                repeat (2) @(negedge ring_clk);
                read_status(flags, count, ok);
                if (!ok) begin
                    fail("STATUS whose first byte was sampled at the fourth ring edge after a ring reset not answered");
                end else begin
                    counts.push_back(count);
                end
            end
            wait_idle();
            status(flags, count_after);
            foreach (counts[i]) begin
                probes++;
                if (counts[i] == count_before && count_before != 16'd0) begin
                    kept++;
                end else if (counts[i] == count_after && count_after != 16'd0) begin
                    renewed++;
                end else begin
                    fail($sformatf("STATUS count %0d right after a ring reset during transform %0d, expected %0d or %0d",
                                   counts[i], t, count_before, count_after));
                end
            end
        end

        $display("%0d STATUS counts right after a ring reset: %0d equal to the count read before their transform, %0d to the one read after it",
                 probes, kept, renewed);
        if (probes != TRANSFORMS * RESETS) begin
            fail($sformatf("%0d of %0d counts read", probes, TRANSFORMS * RESETS));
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
