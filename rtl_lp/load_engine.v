// ---------------------------------------------------------------
// load_engine.v : load port handshake and bank write control
// ---------------------------------------------------------------

module load_engine (
    input  wire        clk,
    input  wire        rst_async_n,
    input  wire        rst_sync_n,
    input  wire        test_mode,
    input  wire        start,
    input  wire [2:0]  start_opcode,
    input  wire [2:0]  start_slot,
    input  wire        load_valid,
    output reg         load_ready,
    input  wire [31:0] load_twiddle_data,
    output wire        active,
    output wire        capture,
    output wire [3:0]  bank_write_enable,
    output wire [7:0]  bank_write_address,
    output wire [3:0]  bank_lane_select,
    output wire        twiddle_write_enable,
    output wire [7:0]  twiddle_write_address,
    output reg  [31:0] twiddle_write_data,
    output reg         done
);

    localparam OPCODE_LOAD         = 3'd1;
    localparam OPCODE_LOAD_TWIDDLE = 3'd2;
    localparam SLOT_BEATS          = 9'd64;
    localparam TWIDDLE_BEATS       = 9'd256;

    reg        running;
    reg        twiddle_mode;
    reg  [2:0] slot;
    reg  [8:0] written;
    reg        valid_sampled;
    reg        ready_sampled;

    wire       beat;
    wire [8:0] beats_total;
    wire [8:0] beats_claimed;
    wire       last_beat;
    wire [5:0] beat_index;
    wire [5:0] next_index;
    reg  [1:0] first_bank;

    // Beat in the load registers
    // A beat transferred at the last edge when valid and ready were both
    // high there. It is written in this cycle.
    assign beat          = valid_sampled & ready_sampled;
    assign beats_total   = twiddle_mode ? TWIDDLE_BEATS : SLOT_BEATS;
    assign beats_claimed = written + {8'd0, beat} + {8'd0, load_ready};
    assign last_beat     = (written == beats_total - 9'd1);

    assign active  = running;
    assign capture = load_ready;

    // Port registers
    // ready treats the current cycle as a transfer, so it never lets a beat
    // past the command's count in without reading load_valid first.
    always @(posedge clk or negedge rst_async_n) begin
        if (!rst_async_n) begin
            load_ready <= 1'b0;
        end else begin
            load_ready <= running & (beats_claimed < beats_total);
        end
    end

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            valid_sampled <= 1'b0;
            ready_sampled <= 1'b0;
        end else begin
            valid_sampled <= load_valid;
            ready_sampled <= load_ready;
        end
    end

    wire twiddle_data_clk;

    clock_gate u_twiddle_data_gate (
        .clk       (clk),
        .enable    (load_ready & twiddle_mode),
        .test_mode (test_mode),
        .gated_clk (twiddle_data_clk)
    );

    always @(posedge twiddle_data_clk) begin
        twiddle_write_data <= load_twiddle_data;
    end

    // Command and beat count
    // The bank of the next beat's first word is kept in a register, so the
    // lane select that fans out over both write crossbars starts a cycle
    // from a flop.
    assign beat_index = written[5:0];
    assign next_index = beat_index + 6'd1;

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            running      <= 1'b0;
            twiddle_mode <= 1'b0;
            slot         <= 3'd0;
            written      <= 9'd0;
            first_bank   <= 2'd0;
        end else if (start && (start_opcode == OPCODE_LOAD || start_opcode == OPCODE_LOAD_TWIDDLE)) begin
            running      <= 1'b1;
            twiddle_mode <= (start_opcode == OPCODE_LOAD_TWIDDLE);
            slot         <= start_slot;
            written      <= 9'd0;
            first_bank   <= 2'd0;
        end else if (beat) begin
            written    <= written + 9'd1;
            first_bank <= {next_index[0] ^ next_index[2] ^ next_index[4], next_index[1] ^ next_index[3] ^ next_index[5]};
            if (last_beat) begin
                running <= 1'b0;
            end
        end
    end

    always @(posedge clk or negedge rst_async_n) begin
        if (!rst_async_n) begin
            done <= 1'b0;
        end else begin
            done <= beat & last_beat;
        end
    end

    // Coefficient bank writes
    // Beat j writes word 2j from lanes 0 and 1 and word 2j + 1 from lanes 2
    // and 3. The two words differ in bit 0 only, so they share an address
    // and sit in banks that differ in bank bit 0.
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            assign bank_write_enable[b] = beat & ~twiddle_mode & (b[1] == first_bank[1]);
            assign bank_lane_select[b]  = (b[0] != first_bank[0]);
        end
    endgenerate

    assign bank_write_address = {slot, beat_index[5:1]};

    // Twiddle bank writes
    assign twiddle_write_enable  = beat & twiddle_mode;
    assign twiddle_write_address = written[7:0];

endmodule
