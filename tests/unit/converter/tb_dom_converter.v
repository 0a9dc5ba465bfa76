// ---------------------------------------------------------------
// tb_dom_converter.v : converter bench, stalls, corners, latency
// ---------------------------------------------------------------

`timescale 1ns / 1ps

module tb_dom_converter;

    localparam Q                = 3329;
    localparam EXPECTED_LATENCY = 14;
    localparam HISTORY          = 32;

    reg          clk;
    reg          rst_n;
    reg          advance;
    reg          in_valid;
    reg  [47:0]  in_share0;
    reg  [47:0]  in_share1;
    reg  [195:0] fresh;
    wire         out_valid;
    wire [47:0]  out_share0;
    wire [47:0]  out_share1;

    dom_converter dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (1'b0),
        .advance    (advance),
        .in_valid   (in_valid),
        .in_share0  (in_share0),
        .in_share1  (in_share1),
        .fresh      (fresh),
        .out_valid  (out_valid),
        .out_share0 (out_share0),
        .out_share1 (out_share1)
    );

    // Stimulus state
    integer seed;
    integer steps;
    integer step;
    integer checked;
    integer errors;
    integer stall_left;
    integer lane;
    integer cycle;
    integer kind;
    integer first_share;
    integer second_share;

    reg         history_valid [0:HISTORY-1];
    reg  [47:0] history_value [0:HISTORY-1];
    reg         expect_valid;
    reg  [47:0] expect_value;
    reg         held_valid;
    reg  [47:0] held_share0;
    reg  [47:0] held_share1;
    reg  [47:0] lane_sum;

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    // Uniform value in [0, limit - 1]
    function integer pick;
        input integer limit;
        reg [31:0] draw;
        begin
            draw = $random(seed);
            pick = draw % limit;
        end
    endfunction

    // One lane's shares: corners half of the time
    task make_lane;
        begin
            kind = pick(16);
            first_share = pick(Q);
            second_share = pick(Q);
            case (kind)
                0: begin
                    first_share  = 0;
                    second_share = 0;
                end
                1: begin
                    first_share  = Q - 1;
                    second_share = Q - 1;
                end
                2: begin
                    second_share = (Q - first_share) % Q;
                end
                3: begin
                    second_share = Q - 1 - first_share;
                end
                4: begin
                    first_share  = 2 + pick(Q - 2);
                    second_share = Q + 1 - first_share;
                end
                5: begin
                    first_share = 0;
                end
                6: begin
                    second_share = 0;
                end
                7: begin
                    first_share  = 1 + pick(Q - 1);
                    second_share = Q - 1;
                end
                default: begin
                end
            endcase
            in_share0[12*lane +: 12] = first_share;
            in_share1[12*lane +: 12] = second_share;
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("steps=%d", steps)) begin
            steps = 20000;
        end
        rst_n      = 1'b0;
        advance    = 1'b0;
        in_valid   = 1'b0;
        in_share0  = 48'd0;
        in_share1  = 48'd0;
        fresh      = 196'd0;
        step       = 0;
        checked    = 0;
        errors     = 0;
        stall_left = 0;
        cycle      = 0;
        for (kind = 0; kind < HISTORY; kind = kind + 1) begin
            history_valid[kind] = 1'b0;
            history_value[kind] = 48'd0;
        end

        // Reset, with the clock running and the gate closed
        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        while (step < steps) begin
            // Drive the next cycle's inputs
            @(negedge clk);
            cycle = cycle + 1;
            if (stall_left > 0) begin
                stall_left = stall_left - 1;
                advance = 1'b0;
            end else if (pick(64) == 0) begin
                stall_left = 1 + pick(20);
                advance = 1'b0;
            end else begin
                advance = (pick(4) != 0);
            end
            in_valid = (pick(8) != 0);
            for (lane = 0; lane < 4; lane = lane + 1) begin
                make_lane;
            end
            fresh = {$random(seed), $random(seed), $random(seed), $random(seed),
                     $random(seed), $random(seed), $random(seed)};
            held_valid  = out_valid;
            held_share0 = out_share0;
            held_share1 = out_share1;

            // Model the step taken at the coming edge
            @(posedge clk);
            #1;
            if (advance) begin
                for (lane = 0; lane < 4; lane = lane + 1) begin
                    lane_sum[12*lane +: 12] = (in_share0[12*lane +: 12] + in_share1[12*lane +: 12]) % Q;
                end
                history_valid[step % HISTORY] = in_valid;
                history_value[step % HISTORY] = lane_sum;
                if (step >= EXPECTED_LATENCY) begin
                    expect_valid = history_valid[(step - EXPECTED_LATENCY) % HISTORY];
                    expect_value = history_value[(step - EXPECTED_LATENCY) % HISTORY];
                end else begin
                    expect_valid = 1'b0;
                    expect_value = 48'd0;
                end
                step = step + 1;
                if (out_valid !== expect_valid) begin
                    errors = errors + 1;
                    $display("FAIL step %0d: out_valid %b, expected %b", step, out_valid, expect_valid);
                end else if (expect_valid) begin
                    checked = checked + 1;
                    if ((out_share0 ^ out_share1) !== expect_value) begin
                        errors = errors + 1;
                        $display("FAIL step %0d: b0 ^ b1 = %h, expected %h", step, out_share0 ^ out_share1, expect_value);
                    end
                end
            end else if (out_valid !== held_valid || out_share0 !== held_share0 || out_share1 !== held_share1) begin
                errors = errors + 1;
                $display("FAIL cycle %0d: output moved while advance was low", cycle);
            end
            if (errors > 20) begin
                $display("FAIL: stopping after %0d errors", errors);
                $finish;
            end
        end

        if (errors == 0 && checked > 0) begin
            $display("PASS dom_converter: %0d beats of 4 lanes checked over %0d steps, latency %0d", checked, step, EXPECTED_LATENCY);
        end else begin
            $display("FAIL dom_converter: %0d errors, %0d beats checked", errors, checked);
        end
        $finish;
    end

endmodule
