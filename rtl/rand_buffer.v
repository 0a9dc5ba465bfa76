// ---------------------------------------------------------------
// rand_buffer.v : two-beat randomness buffer with registered ready
// ---------------------------------------------------------------

module rand_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         rand_valid,
    output reg          rand_ready,
    input  wire [255:0] rand_data,
    input  wire         pop,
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
    always @(posedge clk) begin
        if (rand_ready && !tail) begin
            entry_data_0 <= rand_data;
        end
        if (rand_ready && tail) begin
            entry_data_1 <= rand_data;
        end
    end

    // Mask bits of the head one edge later, so that the mask generators
    // start from a register
    always @(posedge clk) begin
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
