// ---------------------------------------------------------------
// xstate_tb.sv : control outputs known after reset, from X
// ---------------------------------------------------------------

`timescale 1ns/1ps

// Top level under test
`ifndef DUT_TOP
`define DUT_TOP irsina_ntt
`endif

module xstate_tb;

    localparam real CORE_HALF   = 6.9445;
    localparam real RING_HALF   = 20.0;
    localparam int  RESET_NS    = 160;
    localparam int  SLOT        = 0;
    localparam int  TIMEOUT_NS  = 400_000;

    // ---------------------------------------------------------------
    // Clocks, ports and the netlist
    // ---------------------------------------------------------------

    reg core_clk = 1'b0;
    reg ring_clk = 1'b0;

    always #(CORE_HALF) core_clk = ~core_clk;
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
    reg          test_mode     = 1'b0;
    reg          scan_en       = 1'b0;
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

    // ---------------------------------------------------------------
    // Unknown control outputs
    // ---------------------------------------------------------------

    bit      checking    = 1'b0;
    int      errors      = 0;
    longint  core_checks = 0;
    longint  ring_checks = 0;
    string   first_seen [string];

    task automatic unknown(input string port, input logic [15:0] value);
        if (!first_seen.exists(port)) begin
            first_seen[port] = $sformatf("%b at %0t ps", value, $time);
            $display("XSTATE FAIL %s is %b at %0t ps", port, value, $time);
        end
        errors++;
    endtask

    always @(negedge core_clk) begin
        if (checking) begin
            core_checks++;
            if ($isunknown(load_ready))  unknown("load_ready", 16'(load_ready));
            if ($isunknown(store_valid)) unknown("store_valid", 16'(store_valid));
            if ($isunknown(rand_ready))  unknown("rand_ready", 16'(rand_ready));
            if ($isunknown(scan_out))    unknown("scan_out", scan_out);
        end
    end

    always @(negedge ring_clk) begin
        if (checking) begin
            ring_checks++;
            if ($isunknown(ring_out_valid)) unknown("ring_out_valid", 16'(ring_out_valid));
            if ($isunknown(ring_out_data))  unknown("ring_out_data", 16'(ring_out_data));
        end
    end

    initial begin
        #(TIMEOUT_NS);
        $display("XSTATE FAIL time-out at %0t ps", $time);
        $finish;
    end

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
        reply = (reply_frames.size() != 0) ? reply_frames.pop_front() : {};
        repeat (2) @(negedge ring_clk);
    endtask

    task automatic command(input byte unsigned opcode, input byte unsigned slot);
        byte unsigned reply [$];
        for (int attempt = 0; attempt < 100; attempt++) begin
            request('{8'h21, opcode, slot, 8'h00}, reply);
            if (reply.size() == 4 && reply[3] == 8'h01) begin
                return;
            end
        end
        $display("XSTATE FAIL command %0d not accepted", opcode);
        errors++;
    endtask

    task automatic wait_idle();
        byte unsigned reply [$];
        for (int attempt = 0; attempt < 200; attempt++) begin
            request('{8'h21, 8'h06, 8'h00, 8'h00, 8'h00, 8'h00}, reply);
            if (reply.size() == 6 && reply[2][0] === 1'b0 && reply[3] === 8'h00) begin
                return;
            end
        end
        $display("XSTATE FAIL the core stayed busy");
        errors++;
    endtask

    // ---------------------------------------------------------------
    // Load and randomness ports
    // ---------------------------------------------------------------

    int stored_beats = 0;

    task automatic load_beats(input int count);
        bit taken;
        @(negedge core_clk);
        for (int j = 0; j < count; j++) begin
            for (int k = 0; k < 4; k++) begin
                load_data[24 * k +: 24] = {12'($urandom_range(3328)), 12'($urandom_range(3328))};
            end
            load_valid = 1'b1;
            taken = 1'b0;
            while (!taken) begin
                taken = (load_ready === 1'b1);
                @(negedge core_clk);
            end
        end
        load_valid = 1'b0;
    endtask

    always @(negedge core_clk) begin
        if (rand_valid && rand_ready === 1'b1) begin
            for (int i = 0; i < 8; i++) begin
                rand_data[32 * i +: 32] = $urandom;
            end
        end
        if (store_valid === 1'b1 && store_ready) begin
            stored_beats++;
        end
    end

    // ---------------------------------------------------------------
    // Sequence
    // ---------------------------------------------------------------

    initial begin
        // Both resets for their minimum length, clocks running
        #(RESET_NS);
        ring_rst_n = 1'b1;
        core_rst_n = 1'b1;
        #1;
        checking = 1'b1;

        // Idle for some hundreds of core cycles
        repeat (300) @(negedge core_clk);

        // Commands: the check goes on while they run
        for (int i = 0; i < 8; i++) begin
            rand_data[32 * i +: 32] = $urandom;
        end
        rand_valid = 1'b1;
        command(8'h01, 8'(SLOT));
        load_beats(64);
        wait_idle();
        command(8'h03, 8'(SLOT));
        wait_idle();
        command(8'h05, 8'(SLOT));
        wait_idle();
        repeat (50) @(negedge core_clk);

        $display("xstate: %0d core and %0d ring samples, %0d store beats", core_checks, ring_checks, stored_beats);
        foreach (first_seen[port]) begin
            $display("xstate: %s first unknown: %s", port, first_seen[port]);
        end
        if (stored_beats != 64) begin
            $display("XSTATE FAIL STORE gave %0d beats, not 64", stored_beats);
            errors++;
        end
        if (errors == 0) begin
            $display("XSTATE PASS");
        end else begin
            $display("XSTATE FAIL %0d unknown samples or errors", errors);
        end
        $finish;
    end

endmodule
