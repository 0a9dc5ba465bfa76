// ---------------------------------------------------------------
// controller.v : ring node, command crossing, sequencer, resets
// ---------------------------------------------------------------

module controller #(
    parameter NODE_ID = 7'h21
) (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        test_mode,
    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output wire        ring_out_valid,
    output wire [7:0]  ring_out_data,
    output wire        core_rst_async_n,
    output wire        core_rst_sync_n,
    output wire        start,
    output wire [2:0]  start_opcode,
    output wire [2:0]  start_slot,
    input  wire        done,
    input  wire [15:0] transform_cycles,
    input  wire        transform_cycles_valid
);

    wire        ring_domain_clk;
    wire        ring_domain_rst_n;
    wire        core_running_n;
    wire        core_in_reset;

    wire        request;
    wire [2:0]  request_opcode;
    wire [2:0]  request_slot;
    wire        request_tag;
    wire        acknowledge;
    wire        acknowledge_tag;
    wire        crossing_rest;
    wire        crossing_outstanding;
    wire        launch;
    wire [2:0]  launch_opcode;
    wire [2:0]  launch_slot;

    wire [1:0]  count_gray;
    wire        cycles_toggle;
    wire [15:0] cycles_held;
    wire [1:0]  queue_count;
    wire [15:0] cycle_count;
    wire        count_hold;

    // ---------------------------------------------------------------
    // Clocks and resets
    // ---------------------------------------------------------------

    clock_mux u_clock_mux (
        .ring_clk     (ring_clk),
        .core_clk     (core_clk),
        .test_mode    (test_mode),
        .selected_clk (ring_domain_clk)
    );

    reset_sync u_core_reset (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .test_mode   (test_mode),
        .rst_async_n (core_rst_async_n),
        .rst_sync_n  (core_rst_sync_n)
    );

    reset_sync u_ring_reset (
        .clk         (ring_domain_clk),
        .rst_n       (ring_rst_n),
        .test_mode   (test_mode),
        .rst_async_n (ring_domain_rst_n),
        .rst_sync_n  ()
    );

    // Core reset as the ring sees it: caught asynchronously, then two
    // plain ring flops, so that every ring register reads one value.
    reset_sync u_core_reset_flag (
        .clk         (ring_domain_clk),
        .rst_n       (core_rst_n),
        .test_mode   (test_mode),
        .rst_async_n (),
        .rst_sync_n  (core_running_n)
    );

    assign core_in_reset = ~core_running_n;

    // ---------------------------------------------------------------
    // Ring domain
    // ---------------------------------------------------------------

    ring_node #(
        .NODE_ID (NODE_ID)
    ) u_ring_node (
        .clk                  (ring_domain_clk),
        .rst_n                (ring_domain_rst_n),
        .in_valid             (ring_in_valid),
        .in_data              (ring_in_data),
        .out_valid            (ring_out_valid),
        .out_data             (ring_out_data),
        .core_in_reset        (core_in_reset),
        .queue_count          (queue_count),
        .cycle_count          (cycle_count),
        .count_hold           (count_hold),
        .crossing_rest        (crossing_rest),
        .crossing_outstanding (crossing_outstanding),
        .launch               (launch),
        .launch_opcode        (launch_opcode),
        .launch_slot          (launch_slot)
    );

    command_request u_command_request (
        .clk             (ring_domain_clk),
        .rst_n           (ring_domain_rst_n),
        .core_in_reset   (core_in_reset),
        .launch          (launch),
        .launch_opcode   (launch_opcode),
        .launch_slot     (launch_slot),
        .request         (request),
        .request_opcode  (request_opcode),
        .request_slot    (request_slot),
        .request_tag     (request_tag),
        .acknowledge     (acknowledge),
        .acknowledge_tag (acknowledge_tag),
        .rest            (crossing_rest),
        .outstanding     (crossing_outstanding)
    );

    status_copy u_status_copy (
        .clk           (ring_domain_clk),
        .rst_n         (ring_domain_rst_n),
        .core_in_reset (core_in_reset),
        .count_gray    (count_gray),
        .cycles_toggle (cycles_toggle),
        .cycles_held   (cycles_held),
        .hold          (count_hold),
        .queue_count   (queue_count),
        .cycle_count   (cycle_count)
    );

    // ---------------------------------------------------------------
    // Core domain
    // ---------------------------------------------------------------

    sequencer u_sequencer (
        .clk             (core_clk),
        .rst_async_n     (core_rst_async_n),
        .rst_sync_n      (core_rst_sync_n),
        .request         (request),
        .request_opcode  (request_opcode),
        .request_slot    (request_slot),
        .request_tag     (request_tag),
        .acknowledge     (acknowledge),
        .acknowledge_tag (acknowledge_tag),
        .count_gray      (count_gray),
        .start           (start),
        .start_opcode    (start_opcode),
        .start_slot      (start_slot),
        .done            (done)
    );

    status_hold u_status_hold (
        .clk                    (core_clk),
        .rst_sync_n             (core_rst_sync_n),
        .transform_cycles       (transform_cycles),
        .transform_cycles_valid (transform_cycles_valid),
        .cycles_toggle          (cycles_toggle),
        .cycles_held            (cycles_held)
    );

endmodule
