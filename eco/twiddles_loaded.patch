# ---------------------------------------------------------------
# twiddles_loaded.patch : STATUS flag twiddles loaded, for the metal ECO
# ---------------------------------------------------------------

--- rtl/load_engine.v
+++ rtl/load_engine.v
@@ -20,7 +20,8 @@
     output wire        twiddle_write_enable,
     output wire [7:0]  twiddle_write_address,
     output reg  [31:0] twiddle_write_data,
-    output reg         done
+    output reg         done,
+    output reg         twiddles_loaded
 );
 
     localparam OPCODE_LOAD         = 3'd1;
@@ -118,6 +119,13 @@
         end
     end
 
+    // Twiddles loaded
+    // Set after the done pulse of a LOAD_TWIDDLE, cleared once the next one
+    // runs. A coefficient LOAD leaves it alone.
+    always @(posedge clk or negedge rst_async_n)
+        if (!rst_async_n) twiddles_loaded <= 1'b0;
+        else if (twiddle_mode) twiddles_loaded <= (done | twiddles_loaded) & ~running;
+
     // Coefficient bank writes
     // Beat j writes word 2j from lanes 0 and 1 and word 2j + 1 from lanes 2
     // and 3. The two words differ in bit 0 only, so they share an address
--- rtl/irsina_ntt.v
+++ rtl/irsina_ntt.v
@@ -67,6 +67,7 @@
     wire        load_done;
     wire        transform_done;
     wire        store_done;
+    wire        twiddles_loaded;
 
     controller #(
         .NODE_ID (NODE_ID)
@@ -87,7 +88,8 @@
         .start_slot             (start_slot),
         .done                   (done),
         .transform_cycles       (transform_cycles),
-        .transform_cycles_valid (transform_cycles_valid)
+        .transform_cycles_valid (transform_cycles_valid),
+        .twiddles_loaded        (twiddles_loaded)
     );
 
     assign done = load_done | transform_done | store_done;
@@ -249,7 +251,8 @@
         .twiddle_write_enable  (load_twiddle_enable),
         .twiddle_write_address (load_twiddle_address),
         .twiddle_write_data    (twiddle_write_data),
-        .done                  (load_done)
+        .done                  (load_done),
+        .twiddles_loaded       (twiddles_loaded)
     );
 
     load_share u_load_share0 (
--- rtl/controller.v
+++ rtl/controller.v
@@ -21,13 +21,15 @@
     output wire [2:0]  start_slot,
     input  wire        done,
     input  wire [15:0] transform_cycles,
-    input  wire        transform_cycles_valid
+    input  wire        transform_cycles_valid,
+    input  wire        twiddles_loaded
 );
 
     wire        ring_domain_clk;
     wire        ring_domain_rst_n;
     wire        core_running_n;
     wire        core_in_reset;
+    wire        twiddles_loaded_seen;
 
     wire        request;
     wire [2:0]  request_opcode;
@@ -101,6 +103,7 @@
         .out_valid            (ring_out_valid),
         .out_data             (ring_out_data),
         .core_in_reset        (core_in_reset),
+        .twiddles_loaded      (twiddles_loaded_seen),
         .queue_count          (queue_count),
         .cycle_count          (cycle_count),
         .count_hold           (count_hold),
@@ -140,6 +143,13 @@
         .cycle_count   (cycle_count)
     );
 
+    sync_2ff u_twiddles_loaded_sync (
+        .clk   (ring_domain_clk),
+        .rst_n (ring_domain_rst_n),
+        .d     (twiddles_loaded),
+        .q     (twiddles_loaded_seen)
+    );
+
     // ---------------------------------------------------------------
     // Core domain
     // ---------------------------------------------------------------
--- rtl/ring_node.v
+++ rtl/ring_node.v
@@ -12,6 +12,7 @@
     output reg         out_valid,
     output reg  [7:0]  out_data,
     input  wire        core_in_reset,
+    input  wire        twiddles_loaded,
     input  wire [1:0]  queue_count,
     input  wire [15:0] cycle_count,
     output wire        count_hold,
@@ -175,7 +176,7 @@
         end
     end
 
-    assign flags = {2'b00, core_in_reset, bad, aborted, refused, queue_full, queue_count != 2'd0};
+    assign flags = {1'b0, twiddles_loaded, core_in_reset, bad, aborted, refused, queue_full, queue_count != 2'd0};
 
     // ---------------------------------------------------------------
     // Output stage
--- tb/irsina_ntt_tb.sv
+++ tb/irsina_ntt_tb.sv
@@ -53,6 +53,7 @@
   localparam int  EVENTS          = 32;
   localparam real RING_PERIOD     = 40.0;
   localparam real RESET_MIN       = 160.0;
+  localparam int  TWIDDLES_LAG    = 3;
 
   // ---------------------------------------------------------------
   // Size of the tile under test
@@ -661,6 +662,37 @@
   endfunction
 
   // ---------------------------------------------------------------
+  // Twiddles-loaded flag of the core
+  // ---------------------------------------------------------------
+  // Taken from the ports alone: the flag rises at the second core edge after the 256th twiddle beat
+  // transfers, falls at the edge at which load_ready rises for a LOAD_TWIDDLE, and falls with core_rst_n.
+  bit     twiddles_core        = 1'b0;
+  real    twiddles_change_time = 0.0;
+  longint twiddles_set_cycle   = -1;
+
+  always @(posedge core_clk) begin
+    if (core_cycle == twiddles_set_cycle) begin
+      twiddles_core = 1'b1;
+      twiddles_change_time = $realtime;
+      twiddles_set_cycle = -1;
+    end
+  end
+
+  always @(posedge load_ready) begin
+    if (head_is(OP_TWIDDLE) && twiddles_core) begin
+      twiddles_core = 1'b0;
+      twiddles_change_time = $realtime;
+    end
+  end
+
+  always @(negedge core_rst_n) begin
+    if (twiddles_core)
+      twiddles_change_time = $realtime;
+    twiddles_core = 1'b0;
+    twiddles_set_cycle = -1;
+  end
+
+  // ---------------------------------------------------------------
   // Load source
   // ---------------------------------------------------------------
   typedef struct packed {
@@ -677,6 +709,7 @@
   bit          load_just_ended = 1'b0;
   int          load_pace       = 0;
   int          load_reset_seen = 0;
+  bit          load_hold       = 1'b0;
 
   function automatic int load_length(load_job_t job);
     return job.kind == KIND_TWIDDLE ? 256 : 64;
@@ -797,6 +830,7 @@
         if (load_index == load_length(job)) begin
           if (job.kind == KIND_TWIDDLE) begin
             twiddle_loaded = 1'b1;
+            twiddles_set_cycle = core_cycle + 2;
             recent_write_slot = 8;
           end else begin
             slot_kind[job.slot] = job.kind;
@@ -833,6 +867,8 @@
             1:       offer = load_random() % 3 != 0;
             default: offer = load_random() % 8 == 0;
           endcase
+          if (load_hold && load_index == load_length(load_jobs[0]) - 1)
+            offer = 1'b0;
         end
         load_valid <= offer;
         load_data <= offer ? load_beats[load_index] : {load_random(), load_random(), load_random()};
@@ -1111,6 +1147,7 @@
   longint     status_span_late  [FRAMES];
   bit         status_stalled    [FRAMES];
   bit         status_zero       [FRAMES];
+  real        status_formed     [FRAMES];
   int         last_flags        = 0;
   int         last_queue        = 0;
   int         last_count        = 0;
@@ -1118,7 +1155,14 @@
   int         stable_replies    = 0;
   int         zero_replies      = 0;
 
+  // Twiddles-loaded checks: expected 0, expected 1 and inside the lag window; those at the window's end;
+  // those at 1 while a command runs, or at 0 while a LOAD_TWIDDLE runs, by opcode
+  int         twiddles_checks [3]   = '{default: 0};
+  int         twiddles_edge   [2]   = '{default: 0};
+  int         twiddles_running [8]  = '{default: 0};
+
   // Ring and reset history, counted in ring edges
+  real    ring_edge_time [8]    = '{default: 0.0};
   int     ring_active_edges     = 0;
   longint ring_low_edge         = 0;
   int     ring_assert_count     = 0;
@@ -1315,7 +1359,22 @@
     status_stalled[id] = last_stalled;
     status_zero[id] = !transform_since_reset && core_reset_edge <= ring_edge - 8;
 
-    check(flags[7:6] == 2'b00, $sformatf("STATUS flags %02x has bits 7:6 set", flags));
+    check(flags[7] == 1'b0, $sformatf("STATUS flags %02x has bit 7 set", flags));
+
+    // The flags byte was formed at the previous ring edge. The copy must equal the core's flag wherever
+    // that was steady over the TWIDDLES_LAG ring cycles before it.
+    status_formed[id] = ring_edge_time[(ring_edge - 1) % 8];
+    if (twiddles_change_time <= ring_edge_time[(ring_edge - 1 - TWIDDLES_LAG) % 8]) begin
+      want = twiddles_core;
+      check(flags[6] == want[0], $sformatf("STATUS twiddles loaded flag %0d, expected %0d", flags[6], want));
+      twiddles_checks[want]++;
+      if (twiddles_change_time > ring_edge_time[(ring_edge - 2 - TWIDDLES_LAG) % 8])
+        twiddles_edge[want]++;
+      if (pending.size() > 0 && pending[0].confirmed && want == (pending[0].op == OP_TWIDDLE ? 0 : 1))
+        twiddles_running[pending[0].op]++;
+    end else begin
+      twiddles_checks[2]++;
+    end
 
     want = sticky_expect(FLAG_REFUSED, clear_edge);
     flag_checks[want]++;
@@ -1440,6 +1499,7 @@
 
   always @(posedge ring_side_clk) begin
     ring_edge++;
+    ring_edge_time[ring_edge % 8] = $realtime;
 
     // Reset history
     if (ring_rst_n !== 1'b1)
@@ -2508,6 +2568,222 @@
   endtask
 
   // ---------------------------------------------------------------
+  // Run: twiddles-loaded flag
+  // ---------------------------------------------------------------
+  bit status_stream = 1'b0;
+
+  // STATUS requests back to back, gap idle cycles apart, while status_stream is set
+  task automatic stream_status(input int gap);
+    int id;
+    status_stream = 1'b1;
+    fork
+      while (status_stream) begin
+        fill_request(OP_STATUS, ring_random());
+        send_frame(6, gap, id);
+        wait_frame(id);
+      end
+    join_none
+  endtask
+
+  task automatic stop_stream();
+    status_stream = 1'b0;
+    ring_wait(16);
+  endtask
+
+  // Both resets fall 17 ns after ring edge X, each for its length (none for 0), and a STATUS request is sent
+  // so that its flags byte is formed at ring edge X + flags_edge. The flags of its reply are returned, and
+  // -1 for a request that the tile dropped.
+  task automatic status_around_resets(input real core_length, input real ring_length, input int flags_edge,
+                                      output int flags);
+    int  id;
+    real edge_x;
+
+    while (ring_tx.size() > 0)
+      ring_wait(1);
+    @(posedge ring_side_clk);
+    edge_x = $realtime;
+    #1;
+    fork
+      if (core_length > 0.0) begin
+        #16;
+        pulse_core_reset(core_length);
+      end
+      if (ring_length > 0.0) begin
+        #16;
+        pulse_ring_reset(ring_length);
+      end
+    join_none
+    send_idle(flags_edge - 5);
+    fill_request(OP_STATUS, 0);
+    send_frame(6, 1, id);
+    wait_frame(id);
+    ring_wait(4);
+
+    flags = frame_passed[id] ? int'(frame_out[id][2]) : -1;
+    if (flags >= 0)
+      check(status_formed[id] > edge_x + (flags_edge - 0.5) * RING_PERIOD
+            && status_formed[id] < edge_x + (flags_edge + 0.5) * RING_PERIOD,
+            $sformatf("flags byte formed %0.1f ns after ring edge X, expected at X + %0d", status_formed[id] - edge_x,
+                      flags_edge));
+  endtask
+
+  // Waits until the running command is op and holds its last load beat back
+  task automatic wait_last_beat(input int op);
+    int cycles;
+    cycles = 0;
+    while (!(head_is(op) && load_jobs.size() > 0 && load_index == load_length(load_jobs[0]) - 1) && cycles < 8000) begin
+      core_wait(1);
+      cycles++;
+    end
+    check(cycles < 8000, $sformatf("the last load beat of op %0d never came", op));
+    ring_wait(24);
+  endtask
+
+  // A STATUS request whose flags byte is formed at ring edge X + flags_edge. The held last beat is let go
+  // core_edges core cycles before the middle of the lag window's last ring cycle, so that the change
+  // follows it by that many edges.
+  task automatic status_at_window_end(input int flags_edge, input int core_edges);
+    int  id;
+    real edge_x;
+
+    while (ring_tx.size() > 0)
+      ring_wait(1);
+    @(posedge ring_side_clk);
+    edge_x = $realtime;
+    #1;
+    send_idle(flags_edge - 5);
+    fill_request(OP_STATUS, 0);
+    send_frame(6, 1, id);
+    #(edge_x + (flags_edge - TWIDDLES_LAG - 0.5) * RING_PERIOD - core_edges * core_period - $realtime);
+    load_hold = 1'b0;
+    wait_frame(id);
+  endtask
+
+  task automatic run_twiddles();
+    int  flags;
+    int  cycles;
+    int  finished;
+
+    // Nothing is loaded after bring-up, nor during the first LOAD_TWIDDLE
+    poll();
+    poll();
+    load_pace = 1;
+    stream_status(1);
+    load_twiddle();
+    wait_idle();
+    ring_wait(8);
+
+    // Held through loads, transforms and stores
+    load_pace = 2;
+    load_slot(0, KIND_POLY, 3);
+    load_pace = 0;
+    load_slot(1, KIND_POLY, 4);
+    command(OP_NTT, 0);
+    command(OP_INTT, 1);
+    store_pace = 4;
+    command(OP_STORE, 0);
+    command(OP_STORE, 1);
+    wait_idle();
+    store_pace = 0;
+    stop_stream();
+
+    // Cleared when a LOAD_TWIDDLE queued behind a LOAD starts, and set when it ends. The last beat before
+    // each change is held back, so that the change falls in the last ring cycle of the lag window before a
+    // flags byte.
+    for (int i = 0; i < 2; i++) begin
+      load_hold = 1'b1;
+      load_slot(3 + i, KIND_POLY, 5 + i);
+      load_twiddle();
+      wait_last_beat(OP_LOAD);
+      status_at_window_end(6, 6);
+      ring_wait(2);
+      load_hold = 1'b1;
+      wait_last_beat(OP_TWIDDLE);
+      status_at_window_end(5 + i, 4);
+      wait_idle();
+      ring_wait(4);
+    end
+
+    // A core reset of a loaded tile, with the flags byte formed at the first ring edge after it ends
+    status_around_resets(RESET_MIN, 0.0, 5, flags);
+    check(flags >= 0, "STATUS across a core reset dropped");
+    check(flags[6] == 1'b0 && flags[5] == 1'b1,
+          $sformatf("STATUS flags %02x at the first ring edge after a core reset, expected in reset and no twiddles",
+                    flags));
+    settle_and_poll();
+
+    // A core reset in mid-LOAD_TWIDDLE, and one between the last beat and the flag
+    load_twiddle();
+    wait_idle();
+    for (int i = 0; i < 2; i++) begin
+      load_jobs.push_back('{kind: KIND_TWIDDLE, vector: 0, slot: 0, shares: SHARES_PLAIN});
+      command(OP_TWIDDLE, 0);
+      cycles = 0;
+      finished = loads_finished;
+      while ((i == 0 ? load_index < 120 : loads_finished == finished) && cycles < 4000) begin
+        core_wait(1);
+        cycles++;
+      end
+      check(cycles < 4000, "LOAD_TWIDDLE never reached the point of the reset");
+      if (i == 0) begin
+        poll();
+        check(last_flags[6] == 1'b0, "STATUS twiddles loaded during a LOAD_TWIDDLE");
+        status_around_resets(RESET_MIN, 0.0, 5, flags);
+        check(flags >= 0 && flags[6] == 1'b0 && flags[5] == 1'b1,
+              $sformatf("STATUS flags %02x after a core reset in mid-LOAD_TWIDDLE, expected in reset and no twiddles",
+                        flags));
+      end else begin
+        pulse_core_reset(RESET_MIN);
+      end
+      settle_and_poll();
+      check(last_flags[6] == 1'b0, $sformatf("STATUS twiddles loaded after a core reset %s",
+                                              i == 0 ? "in mid-LOAD_TWIDDLE" : "right after its last beat"));
+    end
+
+    // A ring reset alone: the earliest reply after it carries the core's flag
+    load_twiddle();
+    wait_idle();
+    status_around_resets(0.0, RESET_MIN, 10, flags);
+    check(flags < 0, "STATUS header taken at the third ring edge after a ring reset");
+    status_around_resets(0.0, RESET_MIN, 11, flags);
+    check(flags >= 0, "STATUS header not taken at the fourth ring edge after a ring reset");
+    check(flags[6] == 1'b1 && flags[5] == 1'b0,
+          $sformatf("STATUS flags %02x in the earliest reply after a ring reset, expected twiddles loaded", flags));
+
+    // Both resets: released together, the ring first and the core first
+    status_around_resets(RESET_MIN, RESET_MIN, 11, flags);
+    check(flags >= 0 && flags[6] == 1'b0 && flags[5] == 1'b0,
+          $sformatf("STATUS flags %02x in the earliest reply after both resets", flags));
+    load_twiddle();
+    wait_idle();
+    status_around_resets(RESET_MIN + 400.0, RESET_MIN, 15, flags);
+    check(flags >= 0 && flags[6] == 1'b0 && flags[5] == 1'b1,
+          $sformatf("STATUS flags %02x at the first ring edge after the core reset, the ring released first", flags));
+    load_twiddle();
+    wait_idle();
+    status_around_resets(RESET_MIN, RESET_MIN + 200.0, 16, flags);
+    check(flags >= 0 && flags[6] == 1'b0 && flags[5] == 1'b0,
+          $sformatf("STATUS flags %02x in the earliest reply after both resets, the core released first", flags));
+
+    // Loaded again, and a transform and a store on it
+    load_twiddle();
+    load_slot(2, KIND_POLY, 5);
+    command(OP_NTT, 2);
+    command(OP_STORE, 2);
+    wait_idle();
+    settle_and_poll();
+
+    $display("twiddles: %0d checks at 0 and %0d at 1 a lag window after the change; at 1 with LOAD %0d, NTT %0d, INTT %0d, STORE %0d running",
+             twiddles_edge[0], twiddles_edge[1], twiddles_running[OP_LOAD], twiddles_running[OP_NTT],
+             twiddles_running[OP_INTT], twiddles_running[OP_STORE]);
+    check(twiddles_edge[0] > 0 && twiddles_edge[1] > 0, "no STATUS reply formed right at the end of the lag window");
+    check(twiddles_running[OP_TWIDDLE] > 0, "no STATUS reply checked during a LOAD_TWIDDLE");
+    foreach (twiddles_running[op])
+      if (op >= OP_LOAD && op <= OP_STORE && op != OP_TWIDDLE)
+        check(twiddles_running[op] > 0, $sformatf("no STATUS reply checked with the flag set while op %0d ran", op));
+  endtask
+
+  // ---------------------------------------------------------------
   // Bank write check
   // ---------------------------------------------------------------
   // A core reset can cut a pass of bank writes, so every release of it starts the check afresh.
@@ -2548,6 +2824,8 @@
              test_name, flag_checks[0], flag_checks[1], flag_checks[2], stable_replies);
     $display("%s: %0d core resets of an idle tile, %0d STATUS counts read after a reset and before a transform",
              test_name, quiet_resets, zero_replies);
+    $display("%s: twiddles loaded flag expected 0 %0d, 1 %0d times, %0d replies inside the lag window",
+             test_name, twiddles_checks[0], twiddles_checks[1], twiddles_checks[2]);
     $display("%s: %0d store beats checked share by share, %0d transforms followed share by share",
              test_name, exact_checks, share_transforms);
     $display("%s: randomness port held up to %0d beats ahead, %0d beats taken by stores",
@@ -2589,6 +2867,7 @@
       "ring_reset":      run_ring_reset();
       "resets_together": run_resets_together();
       "load_range":      run_load_range();
+      "twiddles":        run_twiddles();
       default:           fail($sformatf("unknown test %s", test_name));
     endcase
     core_wait(50);
