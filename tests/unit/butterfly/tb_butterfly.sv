// ---------------------------------------------------------------
// tb_butterfly.sv : butterfly against a plain modular model
// ---------------------------------------------------------------

`timescale 1ns / 1ps

module tb_butterfly;

    localparam int MODULUS       = 3329;
    localparam int HALF          = 1665;
    localparam int LATENCY       = 6;
    localparam int TWIDDLE_WORDS = 256;
    localparam int REPORT_LIMIT  = 10;

    typedef struct {
        bit       inverse;
        int       a_share0;
        int       a_share1;
        int       b_share0;
        int       b_share1;
        int       twiddle;
        int       twiddle_constant;
        int       mask_first;
        int       mask_second;
    } group_t;

    // ---------------------------------------------------------------
    // Device under test
    // ---------------------------------------------------------------

    reg         clk = 1'b0;
    reg         test_mode;
    reg         enable;
    reg         inverse;
    reg  [11:0] a_share0;
    reg  [11:0] b_share0;
    reg  [11:0] a_share1;
    reg  [11:0] b_share1;
    reg  [11:0] twiddle;
    reg  [15:0] twiddle_constant;
    reg  [11:0] mask_first;
    reg  [11:0] mask_second;
    wire [11:0] first_share0;
    wire [11:0] second_share0;
    wire [11:0] first_share1;
    wire [11:0] second_share1;

    butterfly dut (
        .clk              (clk),
        .test_mode        (test_mode),
        .enable           (enable),
        .inverse          (inverse),
        .a_share0         (a_share0),
        .b_share0         (b_share0),
        .a_share1         (a_share1),
        .b_share1         (b_share1),
        .twiddle          (twiddle),
        .twiddle_constant (twiddle_constant),
        .mask_first       (mask_first),
        .mask_second      (mask_second),
        .first_share0     (first_share0),
        .second_share0    (second_share0),
        .first_share1     (first_share1),
        .second_share1    (second_share1)
    );

    always #5 clk = ~clk;

    // ---------------------------------------------------------------
    // Random numbers, repeatable from +seed
    // ---------------------------------------------------------------

    longint unsigned random_state;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state[47:16];
    endfunction

    function automatic int random_residue();
        return next_random() % MODULUS;
    endfunction

    // ---------------------------------------------------------------
    // Plain model
    // ---------------------------------------------------------------

    function automatic int reduce(longint value);
        longint residue;
        residue = value % MODULUS;
        if (residue < 0)
            residue += MODULUS;
        return int'(residue);
    endfunction

    function automatic int shoup_constant(int w);
        return (w << 16) / MODULUS;
    endfunction

    function automatic void butterfly_model(bit mode, int a, int b, int w, output int first, output int second);
        if (mode) begin
            first  = reduce(longint'(a + b) * HALF);
            second = reduce(longint'(w) * (b - a));
        end else begin
            first  = reduce(a + longint'(w) * b);
            second = reduce(a - longint'(w) * b);
        end
    endfunction

    // ---------------------------------------------------------------
    // Group list
    // ---------------------------------------------------------------

    group_t groups[$];
    logic [31:0] twiddle_words[TWIDDLE_WORDS];

    function automatic void add_group(bit mode, int a0, int a1, int b0, int b1, int w, int c, int m_first, int m_second);
        group_t group;
        group.inverse          = mode;
        group.a_share0         = a0;
        group.a_share1         = a1;
        group.b_share0         = b0;
        group.b_share1         = b1;
        group.twiddle          = w;
        group.twiddle_constant = c;
        group.mask_first       = m_first;
        group.mask_second      = m_second;
        groups.push_back(group);
    endfunction

    function automatic void add_random_group(bit mode, int w, int c);
        add_group(mode, random_residue(), random_residue(), random_residue(), random_residue(), w, c,
                  random_residue(), random_residue());
    endfunction

    int corner_values[3]  = '{0, 1, MODULUS - 1};
    int corner_twiddles[5] = '{0, 1, MODULUS - 1, 17, HALF};
    int corner_masks[3][2] = '{'{0, 0}, '{1, MODULUS - 1}, '{MODULUS - 1, 1}};

    task automatic build_groups(int random_groups);
        int w;

        // Corner shares, twiddles and masks
        for (int mode = 0; mode < 2; mode++)
            foreach (corner_twiddles[t])
                foreach (corner_masks[m])
                    foreach (corner_values[i0])
                        foreach (corner_values[i1])
                            foreach (corner_values[j0])
                                foreach (corner_values[j1]) begin
                                    w = corner_twiddles[t];
                                    add_group(mode[0], corner_values[i0], corner_values[i1], corner_values[j0],
                                              corner_values[j1], w, shoup_constant(w), corner_masks[m][0],
                                              corner_masks[m][1]);
                                end

        // Every word of the twiddle table in both modes
        for (int mode = 0; mode < 2; mode++)
            for (int address = 0; address < TWIDDLE_WORDS; address++)
                for (int k = 0; k < 16; k++)
                    add_random_group(mode[0], int'(twiddle_words[address][11:0]), int'(twiddle_words[address][31:16]));

        // Random twiddles
        for (int k = 0; k < random_groups; k++) begin
            w = random_residue();
            add_random_group(next_random() & 1, w, shoup_constant(w));
        end
    endtask

    // ---------------------------------------------------------------
    // Stimulus
    // ---------------------------------------------------------------

    task automatic drive_random_inputs();
        inverse          = next_random() & 1;
        a_share0         = next_random();
        b_share0         = next_random();
        a_share1         = next_random();
        b_share1         = next_random();
        twiddle          = next_random();
        twiddle_constant = next_random();
    endtask

    task automatic drive_random_masks();
        mask_first  = next_random();
        mask_second = next_random();
    endtask

    task automatic drive_group(int index);
        group_t group;
        if (index >= groups.size()) begin
            drive_random_inputs();
            return;
        end
        group            = groups[index];
        inverse          = group.inverse;
        a_share0         = group.a_share0;
        b_share0         = group.b_share0;
        a_share1         = group.a_share1;
        b_share1         = group.b_share1;
        twiddle          = group.twiddle;
        twiddle_constant = group.twiddle_constant;
`ifdef FAULT_TWIDDLE_CONSTANT
        twiddle_constant = group.twiddle_constant ^ 16'h0100;
`endif
    endtask

    task automatic drive_masks(int index);
        if (index < 0 || index >= groups.size()) begin
            drive_random_masks();
            return;
        end
        mask_first  = groups[index].mask_first;
        mask_second = groups[index].mask_second;
    endtask

    // ---------------------------------------------------------------
    // Checks
    // ---------------------------------------------------------------

    int errors = 0;

    task automatic report_error(string text);
        errors++;
        if (errors <= REPORT_LIMIT)
            $display("mismatch at %0t: %s", $time, text);
    endtask

    task automatic check_group(int index);
        group_t group;
        int     first_0;
        int     second_0;
        int     first_1;
        int     second_1;
        int     first;
        int     second;
        int     expected [4];
        int     observed [4];

        group = groups[index];
        butterfly_model(group.inverse, group.a_share0, group.b_share0, group.twiddle, first_0, second_0);
        butterfly_model(group.inverse, group.a_share1, group.b_share1, group.twiddle, first_1, second_1);

        // Each share on its own, with its known mask
        expected[0] = reduce(first_0 + group.mask_first);
        expected[1] = reduce(second_0 + group.mask_second);
        expected[2] = reduce(first_1 - group.mask_first);
        expected[3] = reduce(second_1 - group.mask_second);
        observed[0] = first_share0;
        observed[1] = second_share0;
        observed[2] = first_share1;
        observed[3] = second_share1;
        if ($isunknown({first_share0, second_share0, first_share1, second_share1}) || observed[0] != expected[0]
            || observed[1] != expected[1] || observed[2] != expected[2] || observed[3] != expected[3])
            report_error($sformatf("group %0d %s a=(%0d,%0d) b=(%0d,%0d) w=%0d c=%0d masks=(%0d,%0d): shares %p, expected %p",
                                   index, group.inverse ? "inverse" : "forward", group.a_share0, group.a_share1,
                                   group.b_share0, group.b_share1, group.twiddle, group.twiddle_constant,
                                   group.mask_first, group.mask_second, observed, expected));

        // Recombined shares against the unshared butterfly
        butterfly_model(group.inverse, reduce(group.a_share0 + group.a_share1), reduce(group.b_share0 + group.b_share1),
                        group.twiddle, first, second);
        if (reduce(observed[0] + observed[2]) != first || reduce(observed[1] + observed[3]) != second)
            report_error($sformatf("group %0d recombined (%0d,%0d), expected (%0d,%0d)", index,
                                   reduce(observed[0] + observed[2]), reduce(observed[1] + observed[3]), first, second));
    endtask

    // ---------------------------------------------------------------
    // Run
    // ---------------------------------------------------------------

    string twiddle_file;
    int    seed;
    int    random_groups;
    int    advances;
    int    stalls;
    int    cycle;
    bit    advance;
    reg [47:0] held_outputs;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("groups=%d", random_groups))
            random_groups = 200000;
        if (!$value$plusargs("twiddle=%s", twiddle_file))
            twiddle_file = "tests/cases/twiddle.hex";
        random_state = 64'h9e3779b97f4a7c15 ^ longint'(seed);

        // A missing or short table fails the test
        for (int address = 0; address < TWIDDLE_WORDS; address++)
            twiddle_words[address] = 'x;
        $readmemh(twiddle_file, twiddle_words);
        foreach (twiddle_words[address])
            if ($isunknown(twiddle_words[address]) || int'(twiddle_words[address][31:16]) != shoup_constant(int'(twiddle_words[address][11:0]))) begin
                $display("FAIL tb_butterfly: twiddle table %s unreadable or wrong at word %0d", twiddle_file, address);
                $fatal(1);
            end

        build_groups(random_groups);

        test_mode = 1'b0;
        enable    = 1'b0;
        drive_random_inputs();
        drive_random_masks();
        advances = 0;
        stalls   = 0;
        cycle    = 0;

        // Stalls in about a quarter of the cycles after the corner groups,
        // and a window in test mode, where the gate must stay open
        while (advances < groups.size() + LATENCY) begin
            test_mode = (cycle >= 20000 && cycle < 20500);
            enable    = (cycle < 3000) || (next_random() % 4 != 0);
            if (test_mode && cycle % 2 == 0)
                enable = 1'b0;
            advance = enable || test_mode;
            held_outputs = {first_share0, second_share0, first_share1, second_share1};
            if (advance) begin
                drive_group(advances);
                drive_masks(advances - LATENCY);
            end else begin
                drive_random_inputs();
                drive_random_masks();
            end

            @(posedge clk);
            #1;
            cycle++;
            if (advance) begin
                if (advances >= LATENCY)
                    check_group(advances - LATENCY);
                advances++;
            end else begin
                stalls++;
                if ({first_share0, second_share0, first_share1, second_share1} !== held_outputs)
                    report_error("outputs changed in a stalled cycle");
            end
        end

        if (errors == 0) begin
            $display("PASS tb_butterfly: %0d groups, %0d cycles, %0d stalls, seed %0d", groups.size(), cycle, stalls, seed);
            $finish;
        end else begin
            $display("FAIL tb_butterfly: %0d mismatches in %0d groups, seed %0d", errors, groups.size(), seed);
            $fatal(1);
        end
    end

endmodule
