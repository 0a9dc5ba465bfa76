// ---------------------------------------------------------------
// tb_controller.sv : unit bench of the controller alone
// ---------------------------------------------------------------

`timescale 1ns/1ps

module tb_controller;

    // ---------------------------------------------------------------
    // Clocks and ports
    // ---------------------------------------------------------------

    // 72 MHz against 25 MHz, so the phase between the domains drifts
    reg core_clk = 1'b0;
    reg ring_clk = 1'b0;

    always #6.9445 core_clk = ~core_clk;
    always #20.0   ring_clk = ~ring_clk;

    reg         core_rst_n             = 1'b0;
    reg         ring_rst_n             = 1'b0;
    reg         test_mode              = 1'b0;
    reg         ring_in_valid          = 1'b0;
    reg  [7:0]  ring_in_data           = 8'h00;
    wire        ring_out_valid;
    wire [7:0]  ring_out_data;
    wire        core_rst_async_n;
    wire        core_rst_sync_n;
    wire        start;
    wire [2:0]  start_opcode;
    wire [2:0]  start_slot;
    reg         done                   = 1'b0;
    reg  [15:0] transform_cycles       = 16'h0000;
    reg         transform_cycles_valid = 1'b0;

    controller dut (
        .core_clk               (core_clk),
        .core_rst_n             (core_rst_n),
        .ring_clk               (ring_clk),
        .ring_rst_n             (ring_rst_n),
        .test_mode              (test_mode),
        .ring_in_valid          (ring_in_valid),
        .ring_in_data           (ring_in_data),
        .ring_out_valid         (ring_out_valid),
        .ring_out_data          (ring_out_data),
        .core_rst_async_n       (core_rst_async_n),
        .core_rst_sync_n        (core_rst_sync_n),
        .start                  (start),
        .start_opcode           (start_opcode),
        .start_slot             (start_slot),
        .done                   (done),
        .transform_cycles       (transform_cycles),
        .transform_cycles_valid (transform_cycles_valid)
    );

    // The ring side of the bench follows the ring domain's clock
    wire bench_ring_clk = test_mode ? core_clk : ring_clk;

    // ---------------------------------------------------------------
    // Case bookkeeping
    // ---------------------------------------------------------------

    string  case_name     = "power-up";
    integer case_failures = 0;
    integer cases_passed  = 0;
    integer cases_failed  = 0;

    task automatic fail(input string message);
        begin
            $display("FAIL [%s] %s (at %0t ps)", case_name, message, $time);
            case_failures = case_failures + 1;
        end
    endtask

    task automatic begin_case(input string name);
        begin
            case_name     = name;
            case_failures = 0;
        end
    endtask

    task automatic end_case;
        begin
            if (case_failures == 0) begin
                cases_passed = cases_passed + 1;
                $display("PASS [%s]", case_name);
            end else begin
                cases_failed = cases_failed + 1;
            end
        end
    endtask

    // ---------------------------------------------------------------
    // Datapath stub
    // ---------------------------------------------------------------

    integer     core_cycle     = 0;
    integer     duration       = 30;
    reg         hold_done      = 1'b0;
    reg         stub_running   = 1'b0;
    integer     stub_left      = 0;
    reg  [2:0]  stub_opcode    = 3'd0;
    reg  [2:0]  stub_slot      = 3'd0;
    integer     start_total    = 0;
    reg  [5:0]  start_log [0:1023];
    integer     start_cycle [0:1023];
    integer     done_cycle     = -100;
    reg  [15:0] expected_count = 16'h0000;

    always @(posedge core_clk) begin
        core_cycle <= core_cycle + 1;
    end

    // Transform lengths that differ in both bytes from one slot to another
    function automatic [15:0] cycles_of(input [2:0] opcode, input [2:0] slot);
        cycles_of = {5'd0, slot, 8'h20} + {13'd0, opcode} + 16'h0100;
    endfunction

    always @(posedge core_clk or negedge core_rst_async_n) begin
        if (!core_rst_async_n) begin
            stub_running           <= 1'b0;
            done                   <= 1'b0;
            transform_cycles_valid <= 1'b0;
        end else begin
            done                   <= 1'b0;
            transform_cycles_valid <= 1'b0;
            if (start) begin
                if (stub_running) begin
                    fail("start while a command runs");
                end
                start_log[start_total]   = {start_opcode, start_slot};
                start_cycle[start_total] = core_cycle;
                start_total              = start_total + 1;
                stub_running <= 1'b1;
                stub_left    <= duration;
                stub_opcode  <= start_opcode;
                stub_slot    <= start_slot;
            end else if (stub_running && !hold_done) begin
                if (stub_left <= 1) begin
                    done         <= 1'b1;
                    stub_running <= 1'b0;
                    done_cycle    = core_cycle;
                    if (stub_opcode == 3'd3 || stub_opcode == 3'd4) begin
                        transform_cycles       <= cycles_of(stub_opcode, stub_slot);
                        transform_cycles_valid <= 1'b1;
                        expected_count          = cycles_of(stub_opcode, stub_slot);
                    end
                end else begin
                    stub_left <= stub_left - 1;
                end
            end
        end
    end

    // ---------------------------------------------------------------
    // Ring monitor
    // ---------------------------------------------------------------

    // Every output byte is checked against the input two ring edges back;
    // bytes of frames headed 0x21 are collected as replies instead.
    reg         check_forward  = 1'b0;
    reg         monitor_valid1 = 1'b0;
    reg         monitor_valid2 = 1'b0;
    reg  [7:0]  monitor_data1  = 8'h00;
    reg  [7:0]  monitor_data2  = 8'h00;
    reg         monitor_own1   = 1'b0;
    reg         monitor_own2   = 1'b0;
    reg         input_previous = 1'b0;
    reg         input_own      = 1'b0;
    integer     output_bytes   = 0;

    reg  [7:0]  reply_store  [0:63][0:15];
    integer     reply_length [0:63];
    integer     replies_done = 0;
    integer     replies_read = 0;
    reg         reply_open   = 1'b0;

    always @(posedge bench_ring_clk) begin
        if (check_forward) begin
            if (ring_out_valid !== monitor_valid2) begin
                fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, monitor_valid2));
            end else if (monitor_valid2 && !monitor_own2 && ring_out_data !== monitor_data2) begin
                fail($sformatf("forwarded byte %h, expected %h", ring_out_data, monitor_data2));
            end
        end
        if (ring_out_valid === 1'b1) begin
            output_bytes = output_bytes + 1;
        end

        if (ring_out_valid === 1'b1 && monitor_valid2 && monitor_own2) begin
            if (!reply_open) begin
                reply_open                      = 1'b1;
                reply_length[replies_done % 64] = 0;
            end
            if (reply_length[replies_done % 64] < 16) begin
                reply_store[replies_done % 64][reply_length[replies_done % 64]] = ring_out_data;
            end
            reply_length[replies_done % 64] = reply_length[replies_done % 64] + 1;
        end else if (reply_open) begin
            reply_open   = 1'b0;
            replies_done = replies_done + 1;
        end

        if (ring_in_valid === 1'b1 && !input_previous) begin
            input_own = (ring_in_data == 8'h21);
        end
        monitor_valid2 = monitor_valid1;
        monitor_data2  = monitor_data1;
        monitor_own2   = monitor_own1;
        monitor_valid1 = (ring_in_valid === 1'b1);
        monitor_data1  = ring_in_data;
        monitor_own1   = input_own;
        input_previous = (ring_in_valid === 1'b1);
    end

    // ---------------------------------------------------------------
    // Ring driver
    // ---------------------------------------------------------------

    // Frames are given right-aligned: byte 0 is the most significant of
    // the length given. Each call ends with one idle cycle.
    task automatic ring_cycles(input integer count);
        begin
            repeat (count) @(posedge bench_ring_clk);
            #1;
        end
    endtask

    task automatic send_frame(input [127:0] bytes, input integer length);
        integer i;
        begin
            for (i = 0; i < length; i = i + 1) begin
                ring_in_valid = 1'b1;
                ring_in_data  = bytes[8 * (length - 1 - i) +: 8];
                ring_cycles(1);
            end
            ring_in_valid = 1'b0;
            ring_in_data  = 8'h5A;
            ring_cycles(1);
        end
    endtask

    task automatic expect_reply(input [127:0] expected, input integer length);
        integer i;
        integer waited;
        integer index;
        begin
            waited = 0;
            while (replies_done <= replies_read && waited < 100) begin
                @(posedge bench_ring_clk);
                waited = waited + 1;
            end
            #1;
            if (replies_done <= replies_read) begin
                fail("no reply");
            end else begin
                index = replies_read % 64;
                if (reply_length[index] != length) begin
                    fail($sformatf("reply length %0d, expected %0d", reply_length[index], length));
                end
                for (i = 0; i < length && i < reply_length[index]; i = i + 1) begin
                    if (reply_store[index][i] !== expected[8 * (length - 1 - i) +: 8]) begin
                        fail($sformatf("reply byte %0d is %h, expected %h", i, reply_store[index][i], expected[8 * (length - 1 - i) +: 8]));
                    end
                end
                replies_read = replies_read + 1;
            end
        end
    endtask

    // Result byte of a four-byte command
    task automatic command(input [7:0] opcode, input [7:0] slot, input [7:0] result);
        begin
            send_frame({8'h21, opcode, slot, 8'hC3}, 4);
            expect_reply({8'hA1, opcode, slot, result}, 4);
        end
    endtask

    task automatic status(input [7:0] flags, input [7:0] queue, input [15:0] count);
        begin
            send_frame({8'h21, 8'h06, 8'h11, 8'h22, 8'h33, 8'h44}, 6);
            expect_reply({8'hA1, 8'h06, flags, queue, count}, 6);
        end
    endtask

    // ---------------------------------------------------------------
    // Checks on the datapath side
    // ---------------------------------------------------------------

    task automatic expect_starts(input integer first_start, input integer count);
        begin
            if (start_total - first_start != count) begin
                fail($sformatf("%0d commands started, expected %0d", start_total - first_start, count));
            end
        end
    endtask

    task automatic expect_started(input integer index, input [2:0] opcode, input [2:0] slot);
        begin
            if (index >= start_total) begin
                fail($sformatf("command %0d never started", index));
            end else if (start_log[index] !== {opcode, slot}) begin
                fail($sformatf("command %0d started as %o, expected %o", index, start_log[index], {opcode, slot}));
            end
        end
    endtask

    task automatic wait_idle;
        integer waited;
        begin
            waited = 0;
            while ((stub_running || dut.u_sequencer.queued) && waited < 4000) begin
                @(posedge core_clk);
                waited = waited + 1;
            end
            if (stub_running) begin
                fail("datapath stub never finished");
            end
            ring_cycles(8);
        end
    endtask

    // ---------------------------------------------------------------
    // Resets
    // ---------------------------------------------------------------

    task automatic core_reset(input real length);
        begin
            core_rst_n = 1'b0;
            #(length);
            core_rst_n = 1'b1;
            expected_count = 16'h0000;
        end
    endtask

    task automatic both_resets_up;
        begin
            core_rst_n = 1'b0;
            ring_rst_n = 1'b0;
            check_forward = 1'b0;
            #200;
            core_rst_n = 1'b1;
            ring_rst_n = 1'b1;
            expected_count = 16'h0000;
            ring_cycles(6);
            check_forward = 1'b1;
        end
    endtask

    // Core reset at one phase of the handshake; the command must not run
    // twice, the abort must be reported, and the next command must run.
    task automatic core_reset_at(input integer phase, input real length);
        integer first_start;
        integer at_reset;
        integer started;
        begin
            first_start = start_total;
            case (phase)
                0: begin
                    send_frame({8'h21, 8'h03, 8'h02, 8'h00}, 4);
                    @(posedge dut.u_command_request.request);
                end
                1: begin
                    send_frame({8'h21, 8'h03, 8'h02, 8'h00}, 4);
                    @(posedge dut.u_sequencer.acknowledge);
                end
                2: begin
                    send_frame({8'h21, 8'h03, 8'h02, 8'h00}, 4);
                    @(negedge dut.u_command_request.request);
                end
                3: begin
                    send_frame({8'h21, 8'h03, 8'h02, 8'h00}, 4);
                    @(negedge dut.u_sequencer.acknowledge);
                end
                4: begin
                    hold_done = 1'b1;
                    send_frame({8'h21, 8'h03, 8'h02, 8'h00}, 4);
                    ring_cycles(20);
                end
                default: begin
                    hold_done = 1'b1;
                    send_frame({8'h21, 8'h03, 8'h02, 8'h00}, 4);
                    ring_cycles(20);
                    send_frame({8'h21, 8'h04, 8'h03, 8'h00}, 4);
                    ring_cycles(20);
                end
            endcase
            #1;
            at_reset = start_total;
            core_reset(length);
            hold_done = 1'b0;
            expect_reply({8'hA1, 8'h03, 8'h02, 8'h01}, 4);
            if (phase >= 5) begin
                expect_reply({8'hA1, 8'h04, 8'h03, 8'h01}, 4);
            end
            ring_cycles(30);
            status(8'h08, 8'h00, 16'h0000);
            started = start_total - first_start;
            if (started > 1) begin
                fail($sformatf("%0d starts for one command", started));
            end
            if (phase <= 0 && started != 0) begin
                fail("command ran although the core never saw the request");
            end
            if (phase >= 4 && started != 1) begin
                fail("running command did not start first_start the reset");
            end
            ring_cycles(150);
            if (start_total != at_reset) begin
                fail($sformatf("%0d commands started after the core reset", start_total - at_reset));
            end
            status(8'h00, 8'h00, 16'h0000);

            command(8'h01, 8'h07, 8'h01);
            wait_idle;
            expect_starts(first_start, started + 1);
            expect_started(start_total - 1, 3'd1, 3'd7);
        end
    endtask

    // Ring reset released around a frame: the frame is taken whole or
    // dropped whole, and nothing inside it is parsed.
    task automatic ring_release_at(input [127:0] bytes, input integer length, input integer release_index, input reg own, input [127:0] expected);
        integer edge_index;
        integer bytes_before;
        integer first_start;
        integer whole;
        begin
            whole  = (release_index <= -4);
            first_start = start_total;
            check_forward = 1'b0;
            ring_rst_n = 1'b0;
            ring_cycles(5);
            bytes_before = output_bytes;
            for (edge_index = 0; edge_index < 6 + length + 4; edge_index = edge_index + 1) begin
                if (edge_index >= 6 && edge_index < 6 + length) begin
                    ring_in_valid = 1'b1;
                    ring_in_data  = bytes[8 * (length - 1 - (edge_index - 6)) +: 8];
                end else begin
                    ring_in_valid = 1'b0;
                    ring_in_data  = 8'hA5;
                end
                @(posedge bench_ring_clk);
                #1;
                if (edge_index == 6 + release_index) begin
                    ring_rst_n = 1'b1;
                    if (whole) begin
                        check_forward = 1'b1;
                    end
                end
            end
            ring_in_valid = 1'b0;
            ring_cycles(3);
            if (!whole && output_bytes != bytes_before) begin
                fail($sformatf("release at byte %0d: %0d bytes of a cut frame left the node", release_index, output_bytes - bytes_before));
            end
            if (whole && output_bytes - bytes_before != length) begin
                fail($sformatf("release at byte %0d: %0d bytes left the node, expected %0d", release_index, output_bytes - bytes_before, length));
            end
            check_forward = 1'b1;
            if (whole && own) begin
                expect_reply(expected, length);
            end
            wait_idle;
            expect_starts(first_start, (whole && own) ? 1 : 0);
            status(8'h00, 8'h00, expected_count);
        end
    endtask

    // ---------------------------------------------------------------
    // STATUS across a core reset
    // ---------------------------------------------------------------

    // A STATUS whose header is sampled at ring edge h meets a core reset of
    // the minimum length that falls delay ns after edge h + edge_offset.
    // The count bytes must both come from the count of the NTT run just
    // before, or both be 0.
    task automatic status_across_reset(input integer edge_offset, input real delay, input [2:0] slot,
                                       inout integer old_replies, inout integer zero_replies);
        reg [15:0] old_count;
        reg [15:0] count;
        reg [7:0]  flags;
        integer    waited;
        integer    index;
        begin
            command(8'h03, {5'd0, slot}, 8'h01);
            wait_idle;
            old_count = cycles_of(3'd3, slot);
            status(8'h00, 8'h00, old_count);
            ring_cycles(8);

            fork
                send_frame({8'h21, 8'h06, 8'h11, 8'h22, 8'h33, 8'h44}, 6);
                begin
                    repeat (edge_offset + 1) @(posedge bench_ring_clk);
                    #(delay);
                    core_reset(160.0);
                end
            join

            waited = 0;
            while (replies_done <= replies_read && waited < 100) begin
                @(posedge bench_ring_clk);
                waited = waited + 1;
            end
            #1;
            if (replies_done <= replies_read) begin
                fail($sformatf("reset at h+%0d+%0.1f ns: no reply", edge_offset, delay));
            end else begin
                index        = replies_read % 64;
                replies_read = replies_read + 1;
                flags        = reply_store[index][2];
                count        = {reply_store[index][4], reply_store[index][5]};
                if (reply_length[index] != 6 || reply_store[index][0] !== 8'hA1 || reply_store[index][1] !== 8'h06
                        || reply_store[index][3] !== 8'h00) begin
                    fail($sformatf("reset at h+%0d+%0.1f ns: reply %0d bytes, %h %h _ %h", edge_offset, delay,
                                   reply_length[index], reply_store[index][0], reply_store[index][1], reply_store[index][3]));
                end
                if (flags !== 8'h00 && flags !== 8'h20) begin
                    fail($sformatf("reset at h+%0d+%0.1f ns: flags %h", edge_offset, delay, flags));
                end
                if (count === old_count) begin
                    old_replies = old_replies + 1;
                end else if (count === 16'h0000) begin
                    zero_replies = zero_replies + 1;
                end else begin
                    fail($sformatf("reset at h+%0d+%0.1f ns: count %h, expected %h or 0000", edge_offset, delay, count, old_count));
                end
            end

            ring_cycles(30);
            status(8'h00, 8'h00, 16'h0000);
        end
    endtask

    // ---------------------------------------------------------------
    // Cases
    // ---------------------------------------------------------------

    integer first_start;
    integer phase;
    integer offset;
    integer fault_result;
    integer old_replies;
    integer zero_replies;

    initial begin
        fault_result = 8'h02;
`ifdef PLANT_FAULT
        // Planted fault: the bench expects the queue-full command accepted
        fault_result = 8'h01;
`endif

        // ---------------------------------------------------------------
        begin_case("both resets, core released first");
        #300;
        core_rst_n = 1'b1;
        #300;
        ring_rst_n = 1'b1;
        ring_cycles(6);
        check_forward = 1'b1;
        status(8'h00, 8'h00, 16'h0000);
        first_start = start_total;
        command(8'h01, 8'h03, 8'h01);
        wait_idle;
        expect_starts(first_start, 1);
        expect_started(first_start, 3'd1, 3'd3);
        end_case;

        // ---------------------------------------------------------------
        begin_case("both resets, ring released first");
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        check_forward = 1'b0;
        #300;
        ring_rst_n = 1'b1;
        expected_count = 16'h0000;
        ring_cycles(6);
        check_forward = 1'b1;
        first_start = start_total;
        status(8'h20, 8'h00, 16'h0000);
        command(8'h03, 8'h05, 8'h03);
        status(8'h2C, 8'h00, 16'h0000);
        core_rst_n = 1'b1;
        ring_cycles(40);
        expect_starts(first_start, 0);
        status(8'h00, 8'h00, 16'h0000);
        command(8'h03, 8'h06, 8'h01);
        wait_idle;
        expect_starts(first_start, 1);
        expect_started(first_start, 3'd3, 3'd6);
        status(8'h00, 8'h00, cycles_of(3'd3, 3'd6));
        end_case;

        // ---------------------------------------------------------------
        begin_case("own commands and results");
        first_start = start_total;
        command(8'h01, 8'h00, 8'h01);
        ring_cycles(40);
        command(8'h02, 8'h00, 8'h01);
        ring_cycles(40);
        command(8'h04, 8'h07, 8'h01);
        wait_idle;
        command(8'h05, 8'h01, 8'h01);
        wait_idle;
        expect_starts(first_start, 4);
        expect_started(first_start,     3'd1, 3'd0);
        expect_started(first_start + 1, 3'd2, 3'd0);
        expect_started(first_start + 2, 3'd4, 3'd7);
        expect_started(first_start + 3, 3'd5, 3'd1);
        status(8'h00, 8'h00, cycles_of(3'd4, 3'd7));
        end_case;

        // ---------------------------------------------------------------
        begin_case("bad requests");
        first_start = start_total;
        command(8'h00, 8'h00, 8'h04);
        command(8'h07, 8'h01, 8'h04);
        command(8'h83, 8'h01, 8'h04);
        command(8'h0B, 8'h01, 8'h04);
        command(8'h01, 8'h08, 8'h04);
        command(8'h03, 8'hF2, 8'h04);
        command(8'h02, 8'h01, 8'h04);
        status(8'h10, 8'h00, expected_count);
        status(8'h00, 8'h00, expected_count);
        // A request that ends first_start byte 3 is not executed
        send_frame({8'h21, 8'h03, 8'h01}, 3);
        expect_reply({8'hA1, 8'h03, 8'h01}, 3);
        send_frame({8'h21, 8'h03}, 2);
        expect_reply({8'hA1, 8'h03}, 2);
        send_frame({8'h21}, 1);
        expect_reply({8'hA1}, 1);
        ring_cycles(60);
        expect_starts(first_start, 0);
        status(8'h00, 8'h00, expected_count);
        end_case;

        // ---------------------------------------------------------------
        begin_case("foreign frames forwarded");
        first_start = start_total;
        send_frame({8'h13, 8'h21, 8'h03, 8'h01, 8'h00}, 5);
        send_frame({8'hA1, 8'h03, 8'h01, 8'h01}, 4);
        send_frame({8'h20, 8'h01, 8'h02, 8'h03}, 4);
        send_frame({8'h22, 8'h06, 8'h00, 8'h00, 8'h00, 8'h00}, 6);
        send_frame({8'hFF}, 1);
        send_frame({8'h00, 8'h21, 8'h21, 8'h21, 8'h21, 8'h21, 8'h21, 8'h21, 8'h21, 8'h21, 8'h21, 8'h21}, 12);
        send_frame({8'h21, 8'h06, 8'hAA, 8'hBB, 8'hCC, 8'hDD, 8'h9E, 8'h9F}, 8);
        expect_reply({8'hA1, 8'h06, 8'h00, 8'h00, expected_count, 8'h9E, 8'h9F}, 8);
        send_frame({8'h21, 8'h05, 8'h04, 8'h00, 8'h21, 8'h03}, 6);
        expect_reply({8'hA1, 8'h05, 8'h04, 8'h01, 8'h21, 8'h03}, 6);
        wait_idle;
        expect_starts(first_start, 1);
        expect_started(first_start, 3'd5, 3'd4);
        end_case;

        // ---------------------------------------------------------------
        begin_case("status followed one idle cycle later by a foreign frame");
        send_frame({8'h21, 8'h06, 8'h00, 8'h00, 8'h00, 8'h00}, 6);
        send_frame({8'h35, 8'h06, 8'h21, 8'h06, 8'h00, 8'h00, 8'h00}, 7);
        send_frame({8'h21, 8'h06, 8'h00}, 3);
        send_frame({8'h21, 8'h06, 8'h00, 8'h00, 8'h00, 8'h00}, 6);
        expect_reply({8'hA1, 8'h06, 8'h00, 8'h00, expected_count}, 6);
        expect_reply({8'hA1, 8'h06, 8'h00}, 3);
        expect_reply({8'hA1, 8'h06, 8'h00, 8'h00, expected_count}, 6);
        end_case;

        // ---------------------------------------------------------------
        begin_case("command while the previous one crosses");
        first_start = start_total;
        send_frame({8'h21, 8'h01, 8'h02, 8'h00}, 4);
        send_frame({8'h21, 8'h01, 8'h03, 8'h00}, 4);
        expect_reply({8'hA1, 8'h01, 8'h02, 8'h01}, 4);
        expect_reply({8'hA1, 8'h01, 8'h03, 8'h02}, 4);
        wait_idle;
        expect_starts(first_start, 1);
        expect_started(first_start, 3'd1, 3'd2);
        status(8'h04, 8'h00, expected_count);
        status(8'h00, 8'h00, expected_count);
        end_case;

        // ---------------------------------------------------------------
        begin_case("queue full, status during a command, start after done");
        first_start = start_total;
        hold_done = 1'b1;
        command(8'h03, 8'h01, 8'h01);
        ring_cycles(20);
        status(8'h01, 8'h01, expected_count);
        command(8'h04, 8'h02, 8'h01);
        ring_cycles(20);
        status(8'h03, 8'h02, expected_count);
        command(8'h03, 8'h04, fault_result[7:0]);
        status(8'h07, 8'h02, expected_count);
        status(8'h03, 8'h02, expected_count);
        expect_starts(first_start, 1);
        hold_done = 1'b0;
        @(posedge start);
        #1;
        if (start_total - first_start != 1) begin
            fail("queued command started first_start done");
        end
        @(posedge core_clk);
        #1;
        expect_starts(first_start, 2);
        expect_started(first_start + 1, 3'd4, 3'd2);
        if (start_cycle[first_start + 1] != done_cycle + 2) begin
            fail($sformatf("queued start %0d core cycles after done", start_cycle[first_start + 1] - done_cycle - 1));
        end
        if (done_cycle < 0) begin
            fail("no done seen");
        end
        ring_cycles(2);
        status(8'h01, 8'h01, cycles_of(3'd3, 3'd1));
        wait_idle;
        status(8'h00, 8'h00, cycles_of(3'd4, 3'd2));
        end_case;

        // ---------------------------------------------------------------
        begin_case("ring reset alone during a command");
        first_start = start_total;
        hold_done = 1'b1;
        command(8'h04, 8'h05, 8'h01);
        command(8'h00, 8'h00, 8'h04);
        ring_cycles(20);
        check_forward = 1'b0;
        ring_rst_n = 1'b0;
        ring_cycles(5);
        ring_rst_n = 1'b1;
        ring_cycles(5);
        check_forward = 1'b1;
        status(8'h01, 8'h01, cycles_of(3'd4, 3'd2));
        hold_done = 1'b0;
        wait_idle;
        status(8'h00, 8'h00, cycles_of(3'd4, 3'd5));
        expect_starts(first_start, 1);
        end_case;

        // ---------------------------------------------------------------
        for (phase = 0; phase < 6; phase = phase + 1) begin
            begin_case($sformatf("core reset in handshake phase %0d", phase));
            core_reset_at(phase, 200.0);
            end_case;
        end

        // Shorter than the minimum: the core leaves reset while the
        // ring still holds the request, so only the core's wait for a
        // low request keeps the command from running twice.
        for (phase = 0; phase < 4; phase = phase + 1) begin
            for (offset = 0; offset < 3; offset = offset + 1) begin
                begin_case($sformatf("short core reset of %0d ns in handshake phase %0d", 20 + 25 * offset, phase));
                core_reset_at(phase, 20.0 + 25.0 * offset);
                end_case;
            end
        end

        // ---------------------------------------------------------------
        begin_case("ring reset released at every byte offset");
        for (offset = -6; offset <= 11; offset = offset + 1) begin
            ring_release_at({8'h13, 8'h21, 8'h03, 8'h01, 8'h00, 8'h21, 8'h05, 8'h02, 8'h00}, 9, offset, 1'b0, 128'd0);
            ring_release_at({8'h21, 8'h03, 8'h04, 8'h00, 8'h21, 8'h05, 8'h03, 8'h00}, 8, offset, 1'b1,
                            {8'hA1, 8'h03, 8'h04, 8'h01, 8'h21, 8'h05, 8'h03, 8'h00});
        end
        end_case;

        // ---------------------------------------------------------------
        begin_case("test mode");
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        check_forward = 1'b0;
        #200;
        test_mode = 1'b1;
        #100;
        if (core_rst_async_n !== 1'b0 || core_rst_sync_n !== 1'b0) begin
            fail("core resets not low in test mode reset");
        end
        core_rst_n = 1'b1;
        #1;
        if (core_rst_async_n !== 1'b1 || core_rst_sync_n !== 1'b1) begin
            fail("core resets do not follow the pin in test mode");
        end
        ring_rst_n = 1'b1;
        expected_count = 16'h0000;
        ring_cycles(3);
        check_forward = 1'b1;
        first_start = start_total;
        send_frame({8'h44, 8'h21, 8'h03, 8'h00, 8'h21}, 5);
        command(8'h01, 8'h05, 8'h01);
        send_frame({8'h21, 8'h03, 8'h06}, 3);
        expect_reply({8'hA1, 8'h03, 8'h06}, 3);
        wait_idle;
        expect_starts(first_start, 1);
        expect_started(first_start, 3'd1, 3'd5);
        // Leave test mode from reset
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        check_forward = 1'b0;
        #200;
        test_mode = 1'b0;
        #200;
        both_resets_up;
        first_start = start_total;
        status(8'h00, 8'h00, 16'h0000);
        command(8'h03, 8'h00, 8'h01);
        wait_idle;
        expect_starts(first_start, 1);
        status(8'h00, 8'h00, cycles_of(3'd3, 3'd0));
        end_case;

        // ---------------------------------------------------------------
        // Core reset falling from the header's edge to the edge that forms
        // count[7:0], at four phases within each ring period
        begin_case("status count across a minimum core reset");
        old_replies  = 0;
        zero_replies = 0;
        for (offset = 0; offset <= 6; offset = offset + 1) begin
            for (phase = 0; phase < 4; phase = phase + 1) begin
                status_across_reset(offset, 1.0 + 12.5 * phase, offset[2:0] + 3'd1, old_replies, zero_replies);
            end
        end
        if (old_replies == 0 || zero_replies == 0) begin
            fail($sformatf("the sweep gave %0d old counts and %0d zero counts, so it never crossed the clear",
                           old_replies, zero_replies));
        end
        $display("status across reset: %0d old counts, %0d zero counts", old_replies, zero_replies);
        end_case;

        // ---------------------------------------------------------------
        $display("controller bench: %0d passed, %0d failed", cases_passed, cases_failed);
        if (cases_failed != 0) begin
            $fatal(1, "controller bench failed");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #5ms;
        $display("controller bench: watchdog expired in [%s]", case_name);
        $fatal(1, "controller bench timed out");
    end

endmodule
