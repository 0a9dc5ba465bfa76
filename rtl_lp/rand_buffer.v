// ---------------------------------------------------------------
// rand_buffer.v : two-beat randomness buffer, gated entries
// ---------------------------------------------------------------

module rand_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         rand_valid,
    output reg          rand_ready,
    input  wire [255:0] rand_data,
    input  wire         pop,
    input  wire         mask_enable,
    output wire         head_valid,
    output wire [255:0] head_data,
    output reg  [191:0] mask_bits
);

    // While ready is high, rand_data goes straight into the entry that the
    // tail points at, and that entry's full flag takes rand_valid. A cycle
    // without a beat leaves the entry free again. The next ready comes from
    // the occupancy after the edge, which counts the beat transferred in
    // this cycle, so ready is high exactly while an entry is free; its
    // register takes rand_valid as an input path, as the full flags do.
    // The entry enables depend on registers only, never on pop.

    reg  [255:0] entry_data_0;
    reg  [255:0] entry_data_1;
    reg  [1:0]   full;
    reg          head;

    wire         tail;
    wire [1:0]   held;

    assign head_valid = full[head];
    assign head_data  = head ? entry_data_1 : entry_data_0;
    assign tail       = full[head] ? ~head : head;
    assign held       = {1'b0, full[0]} + {1'b0, full[1]} + {1'b0, rand_ready & rand_valid} - {1'b0, pop};

    // Entry data
    // Each entry loads only behind its own clock gate, whose enable is the
    // entry's load condition.
    wire entry_clk_0;
    wire entry_clk_1;

    clock_gate u_entry_gate_0 (
        .clk       (clk),
        .enable    (rand_ready & ~tail),
        .test_mode (test_mode),
        .gated_clk (entry_clk_0)
    );

    clock_gate u_entry_gate_1 (
        .clk       (clk),
        .enable    (rand_ready & tail),
        .test_mode (test_mode),
        .gated_clk (entry_clk_1)
    );

    always @(posedge entry_clk_0) begin
        entry_data_0 <= rand_data;
    end

    always @(posedge entry_clk_1) begin
        entry_data_1 <= rand_data;
    end

    // Mask bits of the head one edge later, so that the mask generators
    // start from a register
    wire mask_clk;

    clock_gate u_mask_gate (
        .clk       (clk),
        .enable    (mask_enable),
        .test_mode (test_mode),
        .gated_clk (mask_clk)
    );

    always @(posedge mask_clk) begin
        mask_bits <= head_data[191:0];
    end

    // Flags, head and ready
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full       <= 2'b00;
            head       <= 1'b0;
            rand_ready <= 1'b0;
        end else begin
            if (pop) begin
                full[head] <= 1'b0;
                head       <= ~head;
            end
            if (rand_ready) begin
                full[tail] <= rand_valid;
            end
            rand_ready <= (held < 2'd2);
        end
    end

endmodule
