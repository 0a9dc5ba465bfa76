// ---------------------------------------------------------------
// store_engine.v : store reads, converter steps and store port control
// ---------------------------------------------------------------

module store_engine (
    input  wire       clk,
    input  wire       rst_async_n,
    input  wire       rst_sync_n,
    input  wire       start,
    input  wire [2:0] start_opcode,
    input  wire [2:0] start_slot,
    input  wire       rand_valid,
    input  wire       store_ready,
    output reg        store_valid,
    output wire       read_issue,
    output wire [3:0] read_bank_enable,
    output wire [7:0] read_bank_address,
    output wire [7:0] read_word_bank,
    output wire       capture,
    output reg  [1:0] capture_entry,
    output reg  [1:0] head_entry,
    output wire       advance,
    output wire       converter_in_valid,
    input  wire       converter_out_valid,
    output wire       output_load,
    output wire       output_from_skid,
    output wire       skid_load,
    output reg        done
);

    localparam OPCODE_STORE = 3'd5;
    localparam BEATS        = 7'd64;
    localparam ENTRIES      = 2'd3;

    reg        running;
    reg  [2:0] slot;
    reg  [6:0] reads_issued;
    reg  [6:0] inputs_taken;
    reg  [6:0] results_pushed;
    reg  [6:0] beats_sent;
    reg  [1:0] reserved;
    reg  [1:0] held;
    reg  [1:0] read_in_flight;
    reg        result_new;
    reg        skid_valid;
    reg        store_valid_sampled;
    reg        store_ready_sampled;

    // ---------------------------------------------------------------
    // Reads into the entry buffer
    // ---------------------------------------------------------------

    // Bank data must be captured at the edge after the bank read, whatever
    // the converter does, so a read is issued only with an entry reserved
    // for it. Three entries cover the two reads in flight and keep one
    // read a cycle going.
    wire       consume;
    wire [1:0] reserved_after;
    wire [5:0] beat_index;
    wire [1:0] first_bank;

    assign consume        = advance & converter_in_valid;
    assign reserved_after = reserved - {1'b0, consume};
    assign read_issue     = running & (reads_issued != BEATS) & (reserved_after != ENTRIES);
    assign capture        = read_in_flight[1];

    // Beat j reads words 2j and 2j + 1: same address, banks differing in
    // bank bit 0. Crossbar word 0 carries word 2j and word 1 word 2j + 1.
    assign beat_index        = reads_issued[5:0];
    assign first_bank        = {beat_index[0] ^ beat_index[2] ^ beat_index[4], beat_index[1] ^ beat_index[3] ^ beat_index[5]};
    assign read_bank_address = {slot, beat_index[5:1]};
    assign read_word_bank    = {4'd0, first_bank ^ 2'b01, first_bank};

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            assign read_bank_enable[b] = (b[1] == first_bank[1]);
        end
    endgenerate

    // ---------------------------------------------------------------
    // Converter steps
    // ---------------------------------------------------------------

    // Every step takes one randomness beat. Steps continue past the last
    // input until the last result reaches the converter output.
    wire result_waiting;
    wire room;
    wire push;
    wire results_needed;
    wire inputs_done;

    assign result_waiting     = result_new & converter_out_valid;
    assign room               = ~(store_valid & skid_valid);
    assign push               = result_waiting & room;
    assign results_needed     = (results_pushed + {6'd0, result_waiting}) != BEATS;
    assign inputs_done        = (inputs_taken == BEATS);
    assign converter_in_valid = (held != 2'd0);
    assign advance            = running & rand_valid & results_needed
                              & (converter_in_valid | inputs_done)
                              & (~result_waiting | room);

    // ---------------------------------------------------------------
    // Output register and skid register
    // ---------------------------------------------------------------

    // store_ready reaches only the load enables of these two registers,
    // so that a taken beat is replaced at the edge that takes it.
    wire output_free;

    assign output_free      = ~store_valid | store_ready;
    assign output_load      = output_free & (skid_valid | push);
    assign output_from_skid = skid_valid;
    assign skid_load        = push & (skid_valid ? output_free : ~output_free);

    always @(posedge clk or negedge rst_async_n) begin
        if (!rst_async_n) begin
            store_valid <= 1'b0;
            skid_valid  <= 1'b0;
        end else if (output_free) begin
            store_valid <= skid_valid | push;
            skid_valid  <= skid_valid & push;
        end else begin
            skid_valid  <= skid_valid | push;
        end
    end

    // ---------------------------------------------------------------
    // Command state and counts
    // ---------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_sync_n) begin
            running        <= 1'b0;
            slot           <= 3'd0;
            reads_issued   <= 7'd0;
            reserved       <= 2'd0;
            held           <= 2'd0;
            read_in_flight <= 2'd0;
            capture_entry  <= 2'd0;
            head_entry     <= 2'd0;
        end else begin
            if (start && start_opcode == OPCODE_STORE) begin
                running      <= 1'b1;
                slot         <= start_slot;
                reads_issued <= 7'd0;
            end else if (done) begin
                running <= 1'b0;
            end else if (read_issue) begin
                reads_issued <= reads_issued + 7'd1;
            end
            reserved       <= reserved_after + {1'b0, read_issue};
            held           <= held + {1'b0, capture} - {1'b0, consume};
            read_in_flight <= {read_in_flight[0], read_issue};
            if (capture) begin
                capture_entry <= (capture_entry == 2'd2) ? 2'd0 : (capture_entry + 2'd1);
            end
            if (consume) begin
                head_entry <= (head_entry == 2'd2) ? 2'd0 : (head_entry + 2'd1);
            end
        end
    end

    always @(posedge clk or negedge rst_async_n) begin
        if (!rst_async_n) begin
            inputs_taken        <= 7'd0;
            results_pushed      <= 7'd0;
            beats_sent          <= 7'd0;
            result_new          <= 1'b0;
            store_valid_sampled <= 1'b0;
            store_ready_sampled <= 1'b0;
            done                <= 1'b0;
        end else begin
            store_valid_sampled <= store_valid;
            store_ready_sampled <= store_ready;
            done                <= store_valid_sampled & store_ready_sampled & (beats_sent == BEATS - 7'd1);
            if (start && start_opcode == OPCODE_STORE) begin
                inputs_taken   <= 7'd0;
                results_pushed <= 7'd0;
                beats_sent     <= 7'd0;
                result_new     <= 1'b0;
            end else begin
                if (consume) begin
                    inputs_taken <= inputs_taken + 7'd1;
                end
                if (push) begin
                    results_pushed <= results_pushed + 7'd1;
                end
                if (store_valid_sampled && store_ready_sampled) begin
                    beats_sent <= beats_sent + 7'd1;
                end
                if (advance) begin
                    result_new <= 1'b1;
                end else if (push) begin
                    result_new <= 1'b0;
                end
            end
        end
    end

endmodule
