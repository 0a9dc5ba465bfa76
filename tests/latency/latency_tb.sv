// ---------------------------------------------------------------
// latency_tb.sv : butterfly writeback and converter latency, RTL
// ---------------------------------------------------------------

`timescale 1ns/1ps

// Top level under test
`ifndef DUT_TOP
`define DUT_TOP irsina_ntt
`endif

module latency_tb;

    localparam real CORE_HALF  = 6.9445;
    localparam real RING_HALF  = 20.0;
    localparam      TIMEOUT_NS = 2000000;

    // ---------------------------------------------------------------
    // Clocks, ports and the design
    // ---------------------------------------------------------------

    reg core_clk = 1'b0;
    reg ring_clk = 1'b0;

    always #(CORE_HALF) core_clk = ~core_clk;
    always #(RING_HALF) ring_clk = ~ring_clk;

    reg          core_rst_n    = 1'b0;
    reg          ring_rst_n    = 1'b0;
    reg          load_valid    = 1'b0;
    reg  [95:0]  load_data     = 96'd0;
    reg          store_ready   = 1'b1;
    reg          rand_valid    = 1'b0;
    reg  [255:0] rand_data     = 256'd0;
    reg          ring_in_valid = 1'b0;
    reg  [7:0]   ring_in_data  = 8'd0;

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
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (16'd0),
        .scan_out       (scan_out)
    );

    integer errors = 0;

    initial begin
        #(TIMEOUT_NS);
        $display("LATENCY FAIL time-out");
        $finish;
    end

    // ---------------------------------------------------------------
    // Read to writeback at the coefficient bank pins
    // ---------------------------------------------------------------

    // Pins are sampled at the falling edge, ahead of the edge that captures
    // them. The address is launched one edge before its capture.
    wire [3:0]  read_enable  = {dut.u_coef_share0_bank3.read_enable,  dut.u_coef_share0_bank2.read_enable,
                                dut.u_coef_share0_bank1.read_enable,  dut.u_coef_share0_bank0.read_enable};
    wire [3:0]  write_enable = {dut.u_coef_share0_bank3.write_enable, dut.u_coef_share0_bank2.write_enable,
                                dut.u_coef_share0_bank1.write_enable, dut.u_coef_share0_bank0.write_enable};
    wire [31:0] read_address = {dut.u_coef_share0_bank3.read_address, dut.u_coef_share0_bank2.read_address,
                                dut.u_coef_share0_bank1.read_address, dut.u_coef_share0_bank0.read_address};
    wire [31:0] write_address = {dut.u_coef_share0_bank3.write_address, dut.u_coef_share0_bank2.write_address,
                                 dut.u_coef_share0_bank1.write_address, dut.u_coef_share0_bank0.write_address};

    integer edge_count       = 0;
    integer read_edge [0:1023];
    integer writebacks       = 0;
    integer writeback_most   = 0;
    integer writeback_least  = 1000000;
    integer orphan_writes    = 0;
    reg     measuring        = 1'b0;
    integer bank;
    integer word;
    integer latency;

    initial begin
        for (word = 0; word < 1024; word = word + 1) begin
            read_edge[word] = -1;
        end
    end

    always @(posedge core_clk) begin
        edge_count = edge_count + 1;
    end

    always @(negedge core_clk) begin
        if (measuring) begin
            for (bank = 0; bank < 4; bank = bank + 1) begin
                if (write_enable[bank] === 1'b1) begin
                    word = 256 * bank + write_address[8 * bank +: 8];
                    if (read_edge[word] < 0) begin
                        orphan_writes = orphan_writes + 1;
                    end else begin
                        latency = edge_count + 1 - read_edge[word] + 1;
                        writebacks = writebacks + 1;
                        if (latency > writeback_most) writeback_most = latency;
                        if (latency < writeback_least) writeback_least = latency;
                        read_edge[word] = -1;
                    end
                end
                if (read_enable[bank] === 1'b1) begin
                    read_edge[256 * bank + read_address[8 * bank +: 8]] = edge_count + 1;
                end
            end
        end
    end

    // ---------------------------------------------------------------
    // Converter latency in advance steps
    // ---------------------------------------------------------------

    // in_valid is taken at an advance edge; out_valid is seen after one.
    localparam STEPS = 4096;

    reg     taken  [0:STEPS-1];
    reg     shown  [0:STEPS-1];
    integer steps = 0;
    reg     counting = 1'b0;
    reg     advance_sampled;
    reg     in_valid_sampled;

    always @(negedge core_clk) begin
        if (counting && advance_sampled && steps < STEPS) begin
            shown[steps] = dut.u_dom_converter.out_valid;
            steps = steps + 1;
        end
        advance_sampled  = dut.u_dom_converter.advance;
        in_valid_sampled = dut.u_dom_converter.in_valid;
        if (counting && advance_sampled && steps < STEPS) begin
            taken[steps] = in_valid_sampled;
        end
    end

    // ---------------------------------------------------------------
    // Ring requests
    // ---------------------------------------------------------------

    reg [7:0] frame [0:5];
    reg [7:0] reply [0:5];
    reg [7:0] incoming [0:5];
    integer   reply_length   = 0;
    integer   incoming_count = 0;
    integer   replies        = 0;
    integer   byte_index;

    // Replies overlap their requests, so frames are collected on their own
    always @(negedge ring_clk) begin
        if (ring_out_valid === 1'b1) begin
            if (incoming_count < 6) incoming[incoming_count] = ring_out_data;
            incoming_count = incoming_count + 1;
        end else if (incoming_count != 0) begin
            for (byte_index = 0; byte_index < 6; byte_index = byte_index + 1) begin
                reply[byte_index] = incoming[byte_index];
            end
            reply_length   = incoming_count;
            incoming_count = 0;
            replies        = replies + 1;
        end
    end

    task request(input integer length);
        integer i;
        integer waited;
        integer seen;
        begin
            seen = replies;
            for (i = 0; i < length; i = i + 1) begin
                @(negedge ring_clk);
                ring_in_valid = 1'b1;
                ring_in_data  = frame[i];
            end
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            ring_in_data  = 8'h00;
            waited        = 0;
            while (replies == seen && waited < 20) begin
                @(negedge ring_clk);
                waited = waited + 1;
            end
            if (replies == seen) reply_length = 0;
            repeat (2) @(negedge ring_clk);
        end
    endtask

    task command(input [7:0] opcode, input [7:0] slot);
        integer attempt;
        reg     accepted;
        begin
            accepted = 1'b0;
            for (attempt = 0; attempt < 100 && !accepted; attempt = attempt + 1) begin
                frame[0] = 8'h21;
                frame[1] = opcode;
                frame[2] = slot;
                frame[3] = 8'h00;
                request(4);
                accepted = (reply_length == 4 && reply[3] == 8'h01);
            end
            if (!accepted) begin
                $display("LATENCY FAIL command %0d not accepted", opcode);
                errors = errors + 1;
            end
        end
    endtask

    task wait_idle;
        integer attempt;
        reg     idle;
        begin
            idle = 1'b0;
            for (attempt = 0; attempt < 300 && !idle; attempt = attempt + 1) begin
                frame[0] = 8'h21;
                frame[1] = 8'h06;
                frame[2] = 8'h00;
                frame[3] = 8'h00;
                frame[4] = 8'h00;
                frame[5] = 8'h00;
                request(6);
                idle = (reply_length == 6 && reply[2][0] === 1'b0 && reply[3] === 8'h00);
            end
            if (!idle) begin
                $display("LATENCY FAIL the core stayed busy");
                errors = errors + 1;
            end
        end
    endtask

    // ---------------------------------------------------------------
    // Randomness with gaps and store back-pressure
    // ---------------------------------------------------------------

    integer i;

    always @(negedge core_clk) begin
        if (rand_valid && rand_ready === 1'b1) begin
            for (i = 0; i < 8; i = i + 1) begin
                rand_data[32 * i +: 32] = $random;
            end
        end
        if (counting) begin
            rand_valid  = ($random & 3) != 0;
            store_ready = ($random & 3) != 0;
        end
    end

    // ---------------------------------------------------------------
    // Sequence and figures
    // ---------------------------------------------------------------

    integer offset;
    integer fits;
    integer converter_steps;
    integer same;
    integer step;
    integer beats;

    initial begin
        #200;
        ring_rst_n = 1'b1;
        core_rst_n = 1'b1;
        repeat (10) @(negedge ring_clk);
        rand_valid = 1'b1;

        measuring = 1'b1;
        command(8'h03, 8'h00);
        wait_idle();
        command(8'h04, 8'h01);
        wait_idle();
        measuring = 1'b0;

        counting = 1'b1;
        command(8'h05, 8'h00);
        wait_idle();
        counting = 1'b0;

        // The offset at which out_valid repeats in_valid over the whole store
        fits = 0;
        converter_steps = -1;
        beats = 0;
        for (step = 0; step < steps; step = step + 1) begin
            if (taken[step] === 1'b1) beats = beats + 1;
        end
        for (offset = 1; offset < 64; offset = offset + 1) begin
            same = 1;
            for (step = 0; step < steps; step = step + 1) begin
                if (shown[step] !== ((step >= offset) ? taken[step - offset] : 1'b0)) same = 0;
            end
            if (same) begin
                fits = fits + 1;
                converter_steps = offset;
            end
        end

        $display("writebacks %0d, least %0d, orphan writes %0d; store %0d advance steps, %0d beats in",
                 writebacks, writeback_least, orphan_writes, steps, beats);
        $display("latency_butterfly_cycles %0d", writeback_most);
        $display("latency_converter_steps %0d", converter_steps);
        if (writebacks != 2 * 7 * 128) begin
            $display("LATENCY FAIL %0d writebacks seen, not %0d", writebacks, 2 * 7 * 128);
            errors = errors + 1;
        end
        if (orphan_writes != 0) begin
            $display("LATENCY FAIL %0d writes without a read of the same word", orphan_writes);
            errors = errors + 1;
        end
        if (fits != 1 || beats != 64) begin
            $display("LATENCY FAIL converter: %0d offsets fit, %0d beats", fits, beats);
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("LATENCY DONE");
        end
        $finish;
    end

endmodule
