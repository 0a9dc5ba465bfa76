// ---------------------------------------------------------------
// tb_rand_buffer.sv : unit bench of the randomness buffer
// ---------------------------------------------------------------

`timescale 1ns/1ps

module tb_rand_buffer;

    // ---------------------------------------------------------------
    // Clock and ports
    // ---------------------------------------------------------------

    reg clk = 1'b0;

    always #6.9445 clk = ~clk;

    reg          rst_n      = 1'b0;
    reg          rand_valid = 1'b0;
    reg  [255:0] rand_data  = 256'd0;
    reg          pop        = 1'b0;
    wire         rand_ready;
    wire         head_valid;
    wire [255:0] head_data;
    wire [191:0] mask_bits;

`ifdef LOW_POWER
    reg          test_mode   = 1'b0;
    reg          mask_enable = 1'b1;

    rand_buffer dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .rand_valid  (rand_valid),
        .rand_ready  (rand_ready),
        .rand_data   (rand_data),
        .pop         (pop),
        .mask_enable (mask_enable),
        .head_valid  (head_valid),
        .head_data   (head_data),
        .mask_bits   (mask_bits)
    );
`else
    rand_buffer dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .rand_valid (rand_valid),
        .rand_ready (rand_ready),
        .rand_data  (rand_data),
        .pop        (pop),
        .head_valid (head_valid),
        .head_data  (head_data),
        .mask_bits  (mask_bits)
    );
`endif

    // ---------------------------------------------------------------
    // Case bookkeeping
    // ---------------------------------------------------------------

    string  case_name     = "power-up";
    integer case_failures = 0;
    integer cases_passed  = 0;
    integer cases_failed  = 0;

    // Only the first few failures of a case are printed, because one
    // wrong ready can spoil thousands of later cycles of a stream.
    task automatic fail(input string message);
        begin
            if (case_failures < 8) begin
                $display("FAIL [%s] %s (at %0t ps)", case_name, message, $time);
            end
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
                if (case_failures > 8) begin
                    $display("FAIL [%s] %0d failures in all", case_name, case_failures);
                end
                cases_failed = cases_failed + 1;
            end
        end
    endtask

    // ---------------------------------------------------------------
    // Random numbers
    // ---------------------------------------------------------------

    // Fixed seed, so that every simulator draws the same stream
    reg [31:0] random_state = 32'h2545F491;

    function automatic [31:0] next_random(input [31:0] state);
        reg [31:0] value;
        begin
            value       = state;
            value       = value ^ (value << 13);
            value       = value ^ (value >> 17);
            value       = value ^ (value << 5);
            next_random = value;
        end
    endfunction

    task automatic draw(output [31:0] value);
        begin
            random_state = next_random(random_state);
            value        = random_state;
        end
    endtask

    task automatic draw_beat(output [255:0] beat);
        integer   word;
        reg [31:0] value;
        begin
            for (word = 0; word < 8; word = word + 1) begin
                draw(value);
                beat[32 * word +: 32] = value;
            end
        end
    endtask

    // True with probability numerator / 16
    task automatic chance(input integer numerator, output reg outcome);
        reg [31:0] value;
        begin
            draw(value);
            outcome = (value[3:0] < numerator);
        end
    endtask

    // ---------------------------------------------------------------
    // Reference model
    // ---------------------------------------------------------------

    // The model holds the beats in transfer order. It is stepped with the
    // inputs driven for the coming edge and compared with the outputs
    // after that edge.
    integer     model_count   = 0;
    reg [255:0] model_beat [0:1];
    reg         model_armed   = 1'b0;
    reg         mask_known    = 1'b0;
    reg [191:0] mask_expected = 192'd0;

    integer     beats_in      = 0;
    integer     beats_out     = 0;
    integer     ready_high    = 0;
    integer     stalls        = 0;
    integer     occupancy_seen [0:2];

    task automatic model_reset;
        begin
            model_count = 0;
            model_armed = 1'b0;
            mask_known  = 1'b0;
        end
    endtask

    task automatic check_outputs;
        begin
            if (!model_armed) begin
                if (rand_ready !== 1'b0) begin
                    fail($sformatf("rand_ready %b before the first edge after reset", rand_ready));
                end
            end else if (rand_ready !== (model_count < 2)) begin
                fail($sformatf("rand_ready %b with %0d beats held", rand_ready, model_count));
            end
            if (head_valid !== (model_count > 0)) begin
                fail($sformatf("head_valid %b with %0d beats held", head_valid, model_count));
            end
            if (model_count > 0 && head_data !== model_beat[0]) begin
                fail($sformatf("head_data %h, expected %h", head_data, model_beat[0]));
            end
            if (mask_known && mask_bits !== mask_expected) begin
                fail("mask_bits are not the head's bits [191:0] of one edge earlier");
            end
        end
    endtask

    // One core cycle, entered and left just after a falling edge. The
    // outputs are checked, the inputs driven and the model stepped over
    // the rising edge. rand_ready must not move between the edges.
    task automatic cycle(input reg valid, input [255:0] data, input reg take);
        reg ready_before;
        reg transfer;
        begin
            check_outputs;
            if (take && model_count == 0) begin
                $display("FAIL [%s] bench error: pop with no beat held", case_name);
                case_failures = case_failures + 1;
                take = 1'b0;
            end

            ready_before = rand_ready;
            rand_valid   = valid;
            rand_data    = data;
            pop          = take;
            #1;
            if (rand_ready !== ready_before) begin
                fail("rand_ready moved between clock edges");
            end

            transfer      = valid && model_armed && (model_count < 2);
            mask_known    = (model_count > 0);
            mask_expected = model_beat[0][191:0];
            occupancy_seen[model_count] = occupancy_seen[model_count] + 1;
            if (model_armed && model_count < 2) begin
                ready_high = ready_high + 1;
            end
            if (valid && !transfer) begin
                stalls = stalls + 1;
            end
            if (take) begin
                model_beat[0] = model_beat[1];
                model_count   = model_count - 1;
                beats_out     = beats_out + 1;
            end
            if (transfer) begin
                model_beat[model_count] = data;
                model_count             = model_count + 1;
                beats_in                = beats_in + 1;
            end
            model_armed = 1'b1;

            @(negedge clk);
            #0.5;
        end
    endtask

    task automatic idle(input integer count);
        reg [255:0] junk;
        begin
            repeat (count) begin
                draw_beat(junk);
                cycle(1'b0, junk, 1'b0);
            end
        end
    endtask

    task automatic clear_statistics;
        begin
            beats_in          = 0;
            beats_out         = 0;
            ready_high        = 0;
            stalls            = 0;
            occupancy_seen[0] = 0;
            occupancy_seen[1] = 0;
            occupancy_seen[2] = 0;
        end
    endtask

    // Reset asserted between edges and released just after a falling edge
    task automatic reset_buffer(input integer cycles);
        integer waited;
        begin
            #2;
            rst_n = 1'b0;
            #0.5;
            if (rand_ready !== 1'b0 || head_valid !== 1'b0) begin
                fail($sformatf("rand_ready %b, head_valid %b at once after reset asserts", rand_ready, head_valid));
            end
            model_reset;
            for (waited = 0; waited < cycles; waited = waited + 1) begin
                rand_valid = 1'b1;
                draw_beat(rand_data);
                pop        = 1'b0;
                @(negedge clk);
                #0.5;
                if (rand_ready !== 1'b0 || head_valid !== 1'b0) begin
                    fail($sformatf("rand_ready %b, head_valid %b during reset", rand_ready, head_valid));
                end
            end
            rand_valid = 1'b0;
            rst_n      = 1'b1;
        end
    endtask

    // ---------------------------------------------------------------
    // Random stream
    // ---------------------------------------------------------------

    // A polite sender holds valid and data until the beat transfers. A
    // free one draws both again in every cycle.
    task automatic stream(input integer cycles, input integer valid_odds, input integer pop_odds, input reg polite);
        integer     index;
        reg         valid;
        reg         take;
        reg [255:0] beat;
        reg         offered;
        begin
            offered = 1'b0;
            for (index = 0; index < cycles; index = index + 1) begin
                if (!(polite && offered)) begin
                    chance(valid_odds, valid);
                    draw_beat(beat);
                end
                chance(pop_odds, take);
                take = take && (model_count > 0);
                offered = valid && !(model_count < 2);
                cycle(valid, beat, take);
            end
        end
    endtask

    // ---------------------------------------------------------------
    // Cases
    // ---------------------------------------------------------------

    reg [255:0] beat_a;
    reg [255:0] beat_b;
    reg [255:0] beat_c;
    reg [255:0] beat_d;
    integer     index;
    integer     run_length;

    initial begin
        clear_statistics;
        draw_beat(beat_a);
        draw_beat(beat_b);
        draw_beat(beat_c);
        draw_beat(beat_d);

        // ---------------------------------------------------------------
        begin_case("reset");
        @(negedge clk);
        #0.5;
        reset_buffer(4);
        idle(3);
        if (beats_in != 0) begin
            fail($sformatf("%0d beats taken after reset with rand_valid low", beats_in));
        end
        end_case;

        // ---------------------------------------------------------------
        begin_case("one beat held, rand_valid low, no pop");
        clear_statistics;
        cycle(1'b1, beat_a, 1'b0);
        run_length = 0;
        for (index = 0; index < 24; index = index + 1) begin
            if (rand_ready === 1'b1) begin
                run_length = run_length + 1;
            end
            idle(1);
        end
        if (run_length != 24) begin
            fail($sformatf("rand_ready high in %0d of 24 cycles with one beat held", run_length));
        end
        if (beats_in != 1) begin
            fail($sformatf("%0d beats taken, expected 1", beats_in));
        end
        end_case;

        // ---------------------------------------------------------------
        begin_case("two beats held, then one pop");
        cycle(1'b1, beat_b, 1'b0);
        for (index = 0; index < 5; index = index + 1) begin
            if (rand_ready !== 1'b0) begin
                fail("rand_ready high with two beats held");
            end
            cycle(1'b1, beat_c, 1'b0);
        end
        if (beats_in != 2) begin
            fail($sformatf("%0d beats taken, expected 2", beats_in));
        end
        if (head_data !== beat_a) begin
            fail("the first beat is not at the head");
        end
        cycle(1'b1, beat_c, 1'b1);
        if (rand_ready !== 1'b1 || head_data !== beat_b) begin
            fail("after one pop, rand_ready is not high or the second beat is not at the head");
        end
        cycle(1'b1, beat_c, 1'b0);
        idle(4);
        if (beats_in != 3) begin
            fail($sformatf("%0d beats taken, expected 3", beats_in));
        end
        cycle(1'b0, beat_d, 1'b1);
        if (head_data !== beat_c) begin
            fail("the third beat is not at the head after the second pop");
        end
        cycle(1'b0, beat_d, 1'b1);
        idle(3);
        end_case;

        // ---------------------------------------------------------------
        begin_case("a beat every cycle with a pop every cycle");
        clear_statistics;
        cycle(1'b1, beat_a, 1'b0);
        for (index = 0; index < 64; index = index + 1) begin
            draw_beat(beat_b);
            cycle(1'b1, beat_b, 1'b1);
        end
        cycle(1'b0, beat_d, 1'b1);
        if (beats_in != 65 || beats_out != 65) begin
            fail($sformatf("%0d beats in and %0d out, expected 65 each", beats_in, beats_out));
        end
        idle(2);
        end_case;

        // ---------------------------------------------------------------
        begin_case("random stream, polite sender");
        clear_statistics;
        stream(1500, 8, 8, 1'b1);
        stream(1000, 14, 4, 1'b1);
        stream(1000, 4, 14, 1'b1);
        if (occupancy_seen[0] < 100 || occupancy_seen[1] < 100 || occupancy_seen[2] < 100 || stalls < 100) begin
            fail($sformatf("stream too narrow: %0d, %0d, %0d cycles at 0, 1, 2 beats, %0d stalls",
                           occupancy_seen[0], occupancy_seen[1], occupancy_seen[2], stalls));
        end
        $display("stream: %0d beats in, %0d popped, %0d stalls, %0d/%0d/%0d cycles at 0/1/2 beats",
                 beats_in, beats_out, stalls, occupancy_seen[0], occupancy_seen[1], occupancy_seen[2]);
        end_case;

        // ---------------------------------------------------------------
        begin_case("random stream, rand_valid toggling every cycle");
        clear_statistics;
        stream(2000, 8, 8, 1'b0);
        stream(500, 12, 6, 1'b0);
        if (occupancy_seen[0] < 100 || occupancy_seen[1] < 100 || occupancy_seen[2] < 100) begin
            fail($sformatf("stream too narrow: %0d, %0d, %0d cycles at 0, 1, 2 beats",
                           occupancy_seen[0], occupancy_seen[1], occupancy_seen[2]));
        end
        $display("stream: %0d beats in, %0d popped, %0d stalls, %0d/%0d/%0d cycles at 0/1/2 beats",
                 beats_in, beats_out, stalls, occupancy_seen[0], occupancy_seen[1], occupancy_seen[2]);
        end_case;

        // ---------------------------------------------------------------
        begin_case("reset with two beats held");
        cycle(1'b1, beat_a, 1'b0);
        cycle(1'b1, beat_b, 1'b0);
        idle(2);
        reset_buffer(3);
        idle(4);
        cycle(1'b1, beat_c, 1'b0);
        if (head_data !== beat_c) begin
            fail("the first beat after reset is not at the head");
        end
        cycle(1'b0, beat_d, 1'b1);
        idle(2);
        end_case;

        // ---------------------------------------------------------------
        $display("rand_buffer bench: %0d passed, %0d failed", cases_passed, cases_failed);
        if (cases_failed != 0) begin
            $fatal(1, "rand_buffer bench failed");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #1ms;
        $display("rand_buffer bench: watchdog expired in [%s]", case_name);
        $fatal(1, "rand_buffer bench timed out");
    end

endmodule
