// ---------------------------------------------------------------
// reset_sync.v : reset synchronizer with test mode bypass
// ---------------------------------------------------------------

module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_async_n,
    output wire rst_sync_n
);

    reg catch_stage;
    reg release_stage;
    reg sync_first;
    reg sync_second;

    // Asynchronous assertion, synchronized release
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            catch_stage   <= 1'b0;
            release_stage <= 1'b0;
        end else begin
            catch_stage   <= 1'b1;
            release_stage <= catch_stage;
        end
    end

    // Synchronized assertion and release
    // The chain samples the release stage rather than the pin, so that a
    // reset pulse shorter than a clock period still reaches this output,
    // and the catch stage feeds nothing but the release stage.
    always @(posedge clk) begin
        sync_first  <= release_stage;
        sync_second <= sync_first;
    end

    // Test mode bypass
    assign rst_async_n = test_mode ? rst_n : release_stage;
    assign rst_sync_n  = test_mode ? rst_n : sync_second;

endmodule
