// ---------------------------------------------------------------
// tb_fault_tile.sv : behavioural tile with selectable planted faults
// ---------------------------------------------------------------

// Each FAULT define breaks one rule of the interface document, and the bench run named beside it
// must then fail. With no define the model passes every run.
//   F_R3      core retakes a request after its reset        core_reset
//   F_ABORT   abort not reported                             core_reset
//   F_R7      ring parses without the idle rule              ring_reset
//   F_R8      STATUS while busy sets refused                 ring
//   F_STICKY  STATUS does not clear the sticky flags         ring
//   F_STORE   store beat overwritten under back-pressure     stalls
//   F_R5      load shares of q and above not reduced         load_range
//   F_QUEUE   third command accepted                         ring, workload
//   F_SLOW    start overhead of 14 cycles                    workload
//   F_LOAD    LOAD takes a 65th beat                         transform
//   F_TWIDDLE twiddles lost at a core reset                  core_reset, resets_together
//   F_COUNT   count kept over a core reset                   core_reset
//   F_RESULT  refusal in reset answered 0x02                 core_reset
//   F_IDLE    reset of an idle tile reported as an abort     core_reset
//   F_CLEAR   count cleared to 16 by a core reset            every run
//   F_REUSE   store takes one randomness beat twice          load_range, stalls
module irsina_ntt #(parameter NUM_BUTTERFLIES = 4, parameter NODE_ID = 7'h21) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         load_valid,
    output wire         load_ready,
    input  wire [95:0]  load_data,
    output reg          store_valid,
    input  wire         store_ready,
    output reg  [95:0]  store_data,
    input  wire         rand_valid,
    output wire         rand_ready,
    input  wire [255:0] rand_data,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         ring_in_valid,
    input  wire [7:0]   ring_in_data,
    output reg          ring_out_valid,
    output reg  [7:0]   ring_out_data,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);
  localparam int Q = 3329;
  assign scan_out = 0;

  // ---------------- core ----------------
  int mem [8][256];
  int share0 [8][256];
  int tw [256];
  reg crs1, crs2;
  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin crs1 <= 0; crs2 <= 0; end else begin crs1 <= 1; crs2 <= crs1; end
  wire cr = !crs2;

  int q_op [2]; int q_slot [2]; int q_n;
  int beats; int layer; int group; int barrier; bit running;
  int count; int cyc; int start_cyc;
  int store_steps; int store_sent; logic [255:0] store_fresh [78];
  reg req_s1, req_s2; reg [7:0] cmd_s; reg ack; reg seen_low;
  reg [7:0] ring_cmd_op, ring_cmd_slot; reg ring_req;

  `ifdef F_LOAD
 assign load_ready = !cr && running && (q_op[0] == 1 || q_op[0] == 2) && beats < (q_op[0] == 2 ? 256 : 64) + 1;
`else
 assign load_ready = !cr && running && (q_op[0] == 1 || q_op[0] == 2) && beats < (q_op[0] == 2 ? 256 : 64);
`endif
  assign rand_ready = !cr && running && (((q_op[0] == 3 || q_op[0] == 4) && barrier == 0 && group < 32 && layer < 7)
                         || (q_op[0] == 5 && store_steps < 78 && (store_steps < 14
`ifndef F_STORE
 || !store_valid || store_ready
`endif
)));

  // DOM converter of the converter chapter, one lane
  function automatic logic [23:0] convert(logic [11:0] x0, logic [11:0] x1, logic [13:0][48:0] f);
    logic [11:0] m, a0, b, s0, s1, t0, t1, o0, o1; logic [12:0] c0, c1, e0, e1; logic r;
    m = f[0][11:0]; a0 = x0 ^ m; b = x1 + 12'd767; c0 = 0; c1 = 0; e0 = 0; e1 = 0;
    for (int i = 0; i < 12; i++) begin
      if (i < 11) begin
        r = f[i + 1][12 + i];
        c0[i + 1] = (a0[i] & c0[i]) ^ (a0[i] & (x1[i] ^ c1[i])) ^ r;
        c1[i + 1] = ((m[i] ^ x1[i]) & (x1[i] ^ c1[i])) ^ x1[i] ^ ((m[i] ^ x1[i]) & c0[i]) ^ r;
      end
      r = i < 11 ? f[i + 1][23 + i] : f[12][34];
      e0[i + 1] = (a0[i] & e0[i]) ^ (a0[i] & (b[i] ^ e1[i])) ^ r;
      e1[i + 1] = ((m[i] ^ b[i]) & (b[i] ^ e1[i])) ^ b[i] ^ ((m[i] ^ b[i]) & e0[i]) ^ r;
    end
    s0 = a0 ^ c0[11:0]; s1 = m ^ x1 ^ c1[11:0]; t0 = c0[11:0] ^ e0[11:0]; t1 = x1 ^ b ^ c1[11:0] ^ e1[11:0];
    o0[0] = s0[0] ^ e0[12]; o1[0] = s1[0] ^ e1[12];
    for (int j = 1; j < 12; j++) begin
      o0[j] = (e0[12] & t0[j]) ^ s0[j] ^ (e0[12] & t1[j]) ^ f[13][34 + j];
      o1[j] = (e1[12] & t1[j]) ^ s1[j] ^ (e1[12] & t0[j]) ^ f[13][34 + j];
    end
    return {o1, o0};
  endfunction

  `ifdef F_R5
 function automatic int red(int s); return s; endfunction
`else
 function automatic int red(int s); return s >= Q ? s - Q : s; endfunction
`endif

  task automatic do_transform(int op, int slot);
    int f [256]; int k; int t; int len; int start; int z;
    for (int i = 0; i < 256; i++) f[i] = mem[slot][i];
    if (op == 3) begin
      k = 1;
      for (len = 128; len >= 2; len = len / 2)
        for (start = 0; start < 256; start += 2 * len) begin
          z = tw[k] & 12'hfff; k++;
          for (int j = start; j < start + len; j++) begin
            t = (z * f[j + len]) % Q;
            f[j + len] = (f[j] - t + Q) % Q;
            f[j] = (f[j] + t) % Q;
          end
        end
    end else begin
      k = 127;
      for (len = 2; len <= 128; len = len * 2)
        for (start = 0; start < 256; start += 2 * len) begin
          z = tw[k] & 12'hfff; k--;
          for (int j = start; j < start + len; j++) begin
            t = f[j];
            f[j] = (t + f[j + len]) % Q;
            f[j + len] = (z * ((f[j + len] - t + Q) % Q)) % Q;
          end
        end
      for (int i = 0; i < 256; i++) f[i] = (f[i] * 3303) % Q;
    end
    for (int i = 0; i < 256; i++) mem[slot][i] = f[i];
  endtask

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      
`ifdef F_TWIDDLE
 foreach (tw[i]) tw[i] = 0;
`endif
 q_n = 0; running = 0; beats = 0; layer = 0; group = 0; barrier = 0;
`ifdef F_CLEAR
 count = 16;
`elsif F_COUNT
`else
 count = 0;
`endif

      store_valid <= 0; store_steps = 0; store_sent = 0; ack <= 0;
`ifdef F_R3
 seen_low <= 1;
`else
 seen_low <= 0;
`endif
 req_s1 <= 0; req_s2 <= 0;
      cyc = 0;
    end else begin
      cyc++;
      req_s1 <= ring_req; req_s2 <= req_s1; cmd_s <= ring_cmd_op;
      if (!req_s2) begin seen_low <= 1; ack <= 0; end
      else if (req_s2 && seen_low && !ack) begin
        q_op[q_n] = ring_cmd_op; q_slot[q_n] = ring_cmd_slot; q_n++; ack <= 1; seen_low <= 0;
      end
      if (!running && q_n > 0) begin running = 1; beats = 0; layer = 0; group = 0; barrier = 0; store_steps = 0; store_sent = 0; end
      else if (running) begin
        case (q_op[0])
          1, 2: if (load_valid && load_ready) begin
            if (q_op[0] == 2) tw[beats] = load_data[31:0];
            else for (int k = 0; k < 4; k++) begin
              begin int sum; sum = red(load_data[24*k +: 12]) + red(load_data[24*k+12 +: 12]); mem[q_slot[0]][4 * beats + k] = sum >= Q ? sum - Q : sum; end
              share0[q_slot[0]][4 * beats + k] = red(load_data[24*k +: 12]);
            end
            beats++;
            `ifdef F_LOAD
 if (beats == (q_op[0] == 2 ? 256 : 64) + 1) running = 0;
`else
 if (beats == (q_op[0] == 2 ? 256 : 64)) running = 0;
`endif

          end
          3, 4: begin
            if (barrier > 0) begin
              barrier--;
              if (barrier == 0 && layer == 7) begin
                do_transform(q_op[0], q_slot[0]); count = cyc - start_cyc; running = 0;
              end
            end else if (rand_valid && rand_ready) begin
              if (layer == 0 && group == 0) start_cyc = cyc;
`ifdef F_SLOW
 if (layer == 0 && group == 0) barrier = 14;
`endif

              group++;
              if (group == 32) begin group = 0; layer++; barrier = 9; end
            end
          end
          5: begin
            if (store_valid && store_ready) begin store_valid <= 0; store_sent++; if (store_sent == 64) running = 0; end
            if (rand_valid && rand_ready) begin
              logic [95:0] d; logic [13:0][48:0] f; int x; int x0; int j;
`ifdef F_REUSE
              store_fresh[store_steps] = store_steps == 20 ? store_fresh[19] : rand_data;
`else
              store_fresh[store_steps] = rand_data;
`endif
              if (store_steps >= 14) begin
                j = store_steps - 14;
                for (int k = 0; k < 4; k++) begin
                  for (int e = 0; e < 14; e++) f[e] = store_fresh[j + e][49*k +: 49];
                  x = mem[q_slot[0]][4*j+k] % Q; x0 = share0[q_slot[0]][4*j+k];
                  d[24*k +: 24] = convert(12'(x0), 12'((x - x0 + Q) % Q), f);
                end
                store_data <= d; store_valid <= 1;
              end
              store_steps++;
            end
          end
        endcase
        if (!running) begin q_op[0] = q_op[1]; q_slot[0] = q_slot[1]; q_n--; end
      end
    end
  end

  // ---------------- ring ----------------
  reg rr1, rr2;
  always @(posedge ring_clk or negedge ring_rst_n)
    if (!ring_rst_n) begin rr1 <= 0; rr2 <= 0; end else begin rr1 <= 1; rr2 <= rr1; end
  wire rreset = !rr2;
  reg catch_flag, flag1, flag2;
  always @(posedge ring_clk or negedge core_rst_n)
    if (!core_rst_n) catch_flag <= 1; else catch_flag <= 0;
  always @(posedge ring_clk) begin flag1 <= catch_flag; flag2 <= flag1; end
  reg ack1, ack2; reg [1:0] cnt1, cnt2; reg [15:0] count1, count2; reg inr1, inr2;
  always @(posedge ring_clk) begin
    ack1 <= ack; ack2 <= ack1; cnt1 <= q_n; cnt2 <= cnt1; count1 <= count; count2 <= count1; inr1 <= cr; inr2 <= inr1;
  end
  reg armed; int pos; bit isreq; reg [7:0] op, arg, res; reg v1; reg [7:0] d1;
  reg s_refused, s_bad, s_aborted; bit crossing; reg held;
  always @(posedge ring_clk) if (!flag2) held <= cnt2 != 0 || crossing;
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      `ifdef F_R7
 armed <= 1;
`else
 armed <= 0;
`endif
 pos = 0; v1 <= 0; ring_out_valid <= 0; ring_out_data <= 0; ring_req <= 0; crossing = 0;
      s_refused <= 0; s_bad <= 0; s_aborted <= 0;
    end else if (rreset) begin
`ifdef F_R7
 armed <= 1;
`else
 armed <= 0;
`endif
 pos = 0; v1 <= 0; ring_out_valid <= 0; ring_req <= 0; crossing = 0;
    end else begin
      ring_out_valid <= v1; ring_out_data <= d1;
      `ifdef F_R3
 if (flag2) s_aborted <= 1;
`elsif F_ABORT
 if (flag2) ring_req <= 0;
`elsif F_IDLE
 if (flag2) begin s_aborted <= 1; ring_req <= 0; end
`else
 if (flag2) begin if (held || crossing) s_aborted <= 1; ring_req <= 0; end
`endif

      if (crossing && ack2 && ring_req) ring_req <= 0;
      if (crossing && !ack2 && !ring_req) crossing = 0;
      if (flag2 && !ack2) crossing = 0;
      if (!ring_in_valid) begin armed <= 1; pos = 0; v1 <= 0; end
      else if (!armed) v1 <= 0;
      else begin
        reg [7:0] o; o = ring_in_data;
        if (pos == 0) isreq = ring_in_data == 8'h21;
        if (isreq) begin
          case (pos)
            0: o = 8'hA1;
            1: op = ring_in_data;
            2: begin arg = ring_in_data; if (op == 6) begin o = {2'b0, inr2, s_bad, s_aborted, s_refused, cnt2 == 2, cnt2 != 0}; `ifdef F_STICKY
`elsif F_R8
 s_bad <= 0; s_aborted <= flag2; s_refused <= cnt2 != 0;
`else
 s_bad <= 0; s_aborted <= flag2 && held; s_refused <= 0;
`endif
 end end
            3: if (op == 6) o = cnt2;
               else begin
                 if (!(op >= 1 && op <= 5 && (op == 2 ? arg == 0 : arg <= 7))) begin res = 4; s_bad <= 1; end
                 else if (flag2) begin
`ifdef F_RESULT
 res = 2;
`else
 res = 3;
`endif
 s_refused <= 1;
`ifndef F_ABORT
 s_aborted <= 1;
`endif
 end
                 `ifdef F_QUEUE
 else if (crossing) begin
`else
 else if (crossing || cnt2 == 2) begin
`endif
 res = 2; s_refused <= 1; end
                 else begin res = 1; ring_req <= 1; ring_cmd_op <= op; ring_cmd_slot <= arg; crossing = 1; end
                 o = res;
               end
            4: if (op == 6) o = count2[15:8];
            5: if (op == 6) o = count2[7:0];
            default: ;
          endcase
        end
        v1 <= 1; d1 <= o; pos = pos + 1;
      end
    end
  end
endmodule
