// ---------------------------------------------------------------
// status_copy.v : ring-domain copies of the core's state
// ---------------------------------------------------------------

module status_copy (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_in_reset,
    input  wire [1:0]  count_gray,
    input  wire        cycles_toggle,
    input  wire [15:0] cycles_held,
    input  wire        hold,
    output wire [1:0]  queue_count,
    output reg  [15:0] cycle_count
);

    wire [1:0]  count_seen;
    wire        toggle_seen;
    wire [15:0] cycles_seen;

    reg         toggle_previous;

    wire        cycles_stable;

    // ---------------------------------------------------------------
    // Synchronizers
    // ---------------------------------------------------------------

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 2; bit_index = bit_index + 1) begin : g_count_sync
            sync_2ff #(
                .RESET_VALUE (1'b0)
            ) u_sync (
                .clk   (clk),
                .rst_n (rst_n),
                .d     (count_gray[bit_index]),
                .q     (count_seen[bit_index])
            );
        end
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : g_cycles_sync
            sync_2ff #(
                .RESET_VALUE (1'b0)
            ) u_sync (
                .clk   (clk),
                .rst_n (rst_n),
                .d     (cycles_held[bit_index]),
                .q     (cycles_seen[bit_index])
            );
        end
    endgenerate

    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_toggle_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cycles_toggle),
        .q     (toggle_seen)
    );

    // ---------------------------------------------------------------
    // Command count
    // ---------------------------------------------------------------

    // Code 10 only passes during a core reset and reads as full
    assign queue_count = {count_seen[1], count_seen[0] & ~count_seen[1]};

    // ---------------------------------------------------------------
    // Cycle count copy
    // ---------------------------------------------------------------

    // The copy follows the held count while no toggle is in flight, so a
    // ring reset alone keeps the core's value. The hold between a reply's
    // two count bytes comes before the clear of a core reset, so both
    // bytes come from one value; the clear follows at the next edge.
    assign cycles_stable = (toggle_seen == toggle_previous);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_previous <= 1'b0;
            cycle_count     <= 16'd0;
        end else begin
            toggle_previous <= toggle_seen;
            if (!hold) begin
                if (core_in_reset) begin
                    cycle_count <= 16'd0;
                end else if (cycles_stable) begin
                    cycle_count <= cycles_seen;
                end
            end
        end
    end

endmodule
