`timescale 1ns/1ps
// ---------------------------------------------------------------
// irsina_ntt_tb.sv : self-checking testbench of the NTT tile
// ---------------------------------------------------------------

// ---------------------------------------------------------------
// Bank write check, shared with the bound checkers
// ---------------------------------------------------------------
package bank_write_check;
  bit          armed         = 1'b0;
  int unsigned core_releases = 0;
  longint      writes        = 0;
  int          open_passes   = 0;
  int          failures      = 0;
endpackage

module irsina_ntt_tb;

  // ---------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------
  localparam int  Q               = 3329;
  localparam int  NODE            = 8'h21;
  localparam int  REPLY           = 8'hA1;
  localparam int  OP_LOAD         = 1;
  localparam int  OP_TWIDDLE      = 2;
  localparam int  OP_NTT          = 3;
  localparam int  OP_INTT         = 4;
  localparam int  OP_STORE        = 5;
  localparam int  OP_STATUS       = 6;
  localparam int  RESULT_OK       = 1;
  localparam int  RESULT_BUSY     = 2;
  localparam int  RESULT_RESET    = 3;
  localparam int  RESULT_BAD      = 4;
  localparam int  KIND_UNDEF      = 0;
  localparam int  KIND_POLY       = 1;
  localparam int  KIND_NTT        = 2;
  localparam int  KIND_INTT       = 3;
  localparam int  KIND_TWIDDLE    = 4;
  localparam int  SHARES_PLAIN    = 0;
  localparam int  SHARES_HIGH     = 1;
  localparam int  SHARES_SWEEP    = 2;
  localparam int  SHARES_SEVEN    = 3;
  localparam int  TRANSFORM_BEATS = 224;
  localparam int  BUFFER_MAX      = 8;
  localparam int  FRAMES          = 4096;
  localparam int  FATE_PASS       = 0;
  localparam int  FATE_DROP       = 1;
  localparam int  FATE_EITHER     = 2;
  localparam int  FLAG_REFUSED    = 0;
  localparam int  FLAG_BAD        = 1;
  localparam int  FLAG_ABORTED    = 2;
  localparam int  EVENTS          = 32;
  localparam real RING_PERIOD     = 40.0;
  localparam real RESET_MIN       = 160.0;

  // ---------------------------------------------------------------
  // Size of the tile under test
  // ---------------------------------------------------------------
`ifdef IRSINA_NTT_B2
  localparam int  NUM_BUTTERFLIES = 2;
`else
  localparam int  NUM_BUTTERFLIES = 4;
`endif
  localparam int  GROUP_CYCLES    = 4 / NUM_BUTTERFLIES;
  localparam int  LAYER_CYCLES    = 32 * GROUP_CYCLES + 8;
  localparam int  COUNT_CYCLES    = 7 * LAYER_CYCLES;
  localparam int  BOUND_CYCLES    = 300 * GROUP_CYCLES;
  localparam real TIME_SCALE      = GROUP_CYCLES;

  // ---------------------------------------------------------------
  // Tile ports
  // ---------------------------------------------------------------
  logic         core_clk      = 1'b0;
  logic         core_rst_n    = 1'b0;
  logic         load_valid    = 1'b0;
  wire          load_ready;
  logic [95:0]  load_data     = '0;
  wire          store_valid;
  logic         store_ready   = 1'b0;
  wire  [95:0]  store_data;
  logic         rand_valid    = 1'b0;
  wire          rand_ready;
  logic [255:0] rand_data     = '0;
  logic         ring_clk      = 1'b0;
  logic         ring_rst_n    = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data  = '0;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;
  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;
  wire  [15:0]  scan_out;

`ifdef IRSINA_NTT_B2
  irsina_ntt_b2 dut (
`else
  irsina_ntt dut (
`endif
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .load_valid     (load_valid),
    .load_ready     (load_ready),
    .load_data      (load_data),
    .store_valid    (store_valid),
    .store_ready    (store_ready),
    .store_data     (store_data),
    .rand_valid     (rand_valid),
    .rand_ready     (rand_ready),
    .rand_data      (rand_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------
  // Run control and reporting
  // ---------------------------------------------------------------
  string  test_name    = "transform";
  int     seed         = 1;
  real    core_period  = 13.889;
  real    time_limit   = 1.0e6;
  bit     checking     = 1'b0;
  bit     finished     = 1'b0;
  int     errors       = 0;
  longint checks       = 0;
  longint store_checks = 0;

  function automatic void fail(string reason);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, reason);
  endfunction

  function automatic void check(bit ok, string reason);
    checks++;
    if (!ok)
      fail(reason);
  endfunction

  // ---------------------------------------------------------------
  // Random streams
  // ---------------------------------------------------------------
  logic [63:0] rng_test  = 64'h9e3779b97f4a7c15;
  logic [63:0] rng_load  = 64'hbf58476d1ce4e5b9;
  logic [63:0] rng_rand  = 64'h94d049bb133111eb;
  logic [63:0] rng_store = 64'h2545f4914f6cdd1d;
  logic [63:0] rng_ring  = 64'hd6e8feb86659fd93;

  function automatic logic [63:0] step(logic [63:0] s);
    s = s ^ (s << 13);
    s = s ^ (s >> 7);
    s = s ^ (s << 17);
    return s;
  endfunction

  function automatic int unsigned test_random();
    rng_test = step(rng_test);
    return rng_test[47:16];
  endfunction

  function automatic int unsigned load_random();
    rng_load = step(rng_load);
    return rng_load[47:16];
  endfunction

  function automatic int unsigned rand_random();
    rng_rand = step(rng_rand);
    return rng_rand[47:16];
  endfunction

  function automatic int unsigned store_random();
    rng_store = step(rng_store);
    return rng_store[47:16];
  endfunction

  function automatic int unsigned ring_random();
    rng_ring = step(rng_ring);
    return rng_ring[47:16];
  endfunction

  // ---------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    if (core_period < 1.0)
      core_period = 13.889;
    while (!finished)
      #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(3.217 + 4.31 * (phase_seed % 7));
    while (!finished)
      #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // In test mode the ring domain runs from core_clk, and so does the ring model.
  wire ring_side_clk = test_mode ? core_clk : ring_clk;

  longint core_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // ---------------------------------------------------------------
  // Reference vectors
  // ---------------------------------------------------------------
  int          poly_data    [8][256];
  int          ntt_data     [8][256];
  int          intt_data    [8][256];
  logic [31:0] twiddle_data [256];

  task automatic read_vectors();
    logic [11:0] word  [0:255];
    logic [31:0] tword [0:255];
    string       name;
    string       kind_name;

    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k < 8; k++) begin
        kind_name = kind == 0 ? "poly" : (kind == 1 ? "ntt" : "intt");
        name = $sformatf("tests/cases/%s_%0d.hex", kind_name, k);
        for (int i = 0; i < 256; i++)
          word[i] = 12'hfff;
        $readmemh(name, word);
        for (int i = 0; i < 256; i++) begin
          if ($isunknown(word[i]) || word[i] >= Q) begin
            fail($sformatf("vector file %s has no valid coefficient %0d", name, i));
            break;
          end
          case (kind)
            0:       poly_data[k][i] = int'(word[i]);
            1:       ntt_data[k][i]  = int'(word[i]);
            default: intt_data[k][i] = int'(word[i]);
          endcase
        end
      end
    end

    for (int i = 0; i < 256; i++)
      tword[i] = 32'hffffffff;
    $readmemh("tests/cases/twiddle.hex", tword);
    for (int i = 0; i < 256; i++) begin
      if ($isunknown(tword[i]) || tword[i][11:0] >= Q) begin
        fail($sformatf("twiddle file has no valid word %0d", i));
        break;
      end
      twiddle_data[i] = tword[i];
    end
  endtask

  // ---------------------------------------------------------------
  // Slot contents expected in the tile
  // ---------------------------------------------------------------
  int slot_kind      [8] = '{default: KIND_UNDEF};
  int slot_vector    [8] = '{default: 0};
  bit twiddle_loaded     = 1'b0;

  // Arithmetic shares of a slot that was loaded and not transformed since
  logic [11:0] slot_share [8][256][2];
  bit          slot_exact [8] = '{default: 1'b0};

  function automatic int vector_value(int kind, int vector, int i);
    case (kind)
      KIND_POLY: return poly_data[vector][i];
      KIND_NTT:  return ntt_data[vector][i];
      KIND_INTT: return intt_data[vector][i];
      default:   return -1;
    endcase
  endfunction

  function automatic int expected_coefficient(int slot, int i);
    return vector_value(slot_kind[slot], slot_vector[slot], i);
  endfunction

  // A forward and an inverse transform undo each other, so a vector stays known over round trips.
  function automatic void apply_transform(int op, int slot);
    int kind;
    kind = slot_kind[slot];
    slot_exact[slot] = 1'b0;
    if (!twiddle_loaded)
      slot_kind[slot] = KIND_UNDEF;
    else if (kind == KIND_POLY)
      slot_kind[slot] = op == OP_NTT ? KIND_NTT : KIND_INTT;
    else if (kind == KIND_NTT && op == OP_INTT)
      slot_kind[slot] = KIND_POLY;
    else if (kind == KIND_INTT && op == OP_NTT)
      slot_kind[slot] = KIND_POLY;
    else
      slot_kind[slot] = KIND_UNDEF;
  endfunction

  // ---------------------------------------------------------------
  // Randomness beats in the order the tile takes them
  // ---------------------------------------------------------------
  localparam int STORE_BEATS = 78;

  // Consumers take beats in order, a transform 224 and a store 78. A core reset may leave beats in the
  // buffer or drop them, so the order is known only up to the first reset after bring-up.
  logic [255:0] rand_taken [$];
  bit           rand_exact   = 1'b1;
  int           rand_owed    = 0;
  longint       exact_checks = 0;

  // Beats of a transform whose slot shares are known, gathered for the share model
  logic [255:0] share_beats [$];
  bit           share_open      = 1'b0;
  int           share_slot      = 0;
  int           share_op        = 0;
  int           share_transforms = 0;

  function automatic void share_beat(logic [255:0] beat);
    share_beats.push_back(beat);
    if (share_beats.size() == TRANSFORM_BEATS) begin
      share_open = 1'b0;
      transform_shares(share_slot, share_op);
    end
  endfunction

  // The model may close a transform up to two beats before the tile has taken them; those beats are owed.
  function automatic void rand_consume(int beats);
    for (int i = 0; i < beats; i++) begin
      if (rand_taken.size() > 0) begin
        if (share_open)
          share_beat(rand_taken[0]);
        void'(rand_taken.pop_front());
      end else begin
        rand_owed++;
      end
    end
  endfunction

  function automatic void rand_record(logic [255:0] beat);
    if (!rand_exact)
      return;
    if (rand_owed > 0) begin
      rand_owed--;
      if (share_open)
        share_beat(beat);
    end else begin
      rand_taken.push_back(beat);
    end
  endfunction

  // DOM converter lane: carry chains of x0 + x1 and x0 + x1 + 767, then the select of the reduced sum
  function automatic logic [23:0] convert_lane(logic [11:0] x0, logic [11:0] x1, logic [13:0][48:0] fresh);
    logic [11:0] mask;
    logic [11:0] remasked;
    logic [11:0] biased;
    logic [12:0] sum_carry0;
    logic [12:0] sum_carry1;
    logic [12:0] diff_carry0;
    logic [12:0] diff_carry1;
    logic [11:0] sum0;
    logic [11:0] sum1;
    logic [11:0] toggle0;
    logic [11:0] toggle1;
    logic [11:0] out0;
    logic [11:0] out1;
    logic        u0;
    logic        u1;
    logic        v0;
    logic        v1;
    logic        r;

    mask = fresh[0][11:0];
    remasked = x0 ^ mask;
    biased = x1 + 12'd767;
    sum_carry0 = '0;
    sum_carry1 = '0;
    diff_carry0 = '0;
    diff_carry1 = '0;

    for (int i = 0; i < 12; i++) begin
      if (i < 11) begin
        r = fresh[i + 1][12 + i];
        u0 = remasked[i];
        u1 = mask[i] ^ x1[i];
        v0 = sum_carry0[i];
        v1 = x1[i] ^ sum_carry1[i];
        sum_carry0[i + 1] = (u0 & v0) ^ (u0 & v1) ^ r;
        sum_carry1[i + 1] = (u1 & v1) ^ x1[i] ^ (u1 & v0) ^ r;
      end
      r = i < 11 ? fresh[i + 1][23 + i] : fresh[12][34];
      u0 = remasked[i];
      u1 = mask[i] ^ biased[i];
      v0 = diff_carry0[i];
      v1 = biased[i] ^ diff_carry1[i];
      diff_carry0[i + 1] = (u0 & v0) ^ (u0 & v1) ^ r;
      diff_carry1[i + 1] = (u1 & v1) ^ biased[i] ^ (u1 & v0) ^ r;
    end

    sum0 = remasked ^ sum_carry0[11:0];
    sum1 = mask ^ x1 ^ sum_carry1[11:0];
    toggle0 = sum_carry0[11:0] ^ diff_carry0[11:0];
    toggle1 = x1 ^ biased ^ sum_carry1[11:0] ^ diff_carry1[11:0];
    out0[0] = sum0[0] ^ diff_carry0[12];
    out1[0] = sum1[0] ^ diff_carry1[12];
    for (int j = 1; j < 12; j++) begin
      r = fresh[13][34 + j];
      out0[j] = (diff_carry0[12] & toggle0[j]) ^ sum0[j] ^ (diff_carry0[12] & toggle1[j]) ^ r;
      out1[j] = (diff_carry1[12] & toggle1[j]) ^ sum1[j] ^ (diff_carry1[12] & toggle0[j]) ^ r;
    end
    return {out1, out0};
  endfunction

  // Store beat j takes its data at the store's step j and the fresh bits of steps j to j + 13.
  function automatic logic [95:0] exact_store_beat(int slot, int index);
    logic [13:0][48:0] fresh;
    logic [95:0]       beat;
    int                i;
    for (int k = 0; k < 4; k++) begin
      for (int e = 0; e < 14; e++)
        fresh[e] = rand_taken[index + e][49 * k +: 49];
      i = 4 * index + k;
      beat[24 * k +: 24] = convert_lane(slot_share[slot][i][0], slot_share[slot][i][1], fresh);
    end
    return beat;
  endfunction

  // ---------------------------------------------------------------
  // Shares after a transform
  // ---------------------------------------------------------------
  function automatic int half_mod(int x);
    return x % 2 == 0 ? x / 2 : (x + Q) / 2;
  endfunction

  function automatic int mask_value(logic [23:0] bits);
    return int'({8'd0, bits}) % Q;
  endfunction

  // Each share runs the butterflies on its own. Output k of a group is refreshed with mask k, added to
  // share 0 and subtracted from share 1, and the layer's first beat sets the start group.
  function automatic void transform_shares(int slot, int op);
    int           share [2][256];
    int           partner;
    int           neighbour;
    int           start;
    int           group;
    int           base;
    int           position;
    int           word_a;
    int           word_b;
    int           address;
    int           twiddle;
    int           butterfly;
    int           mask_first;
    int           mask_second;
    int           coef_a;
    int           coef_b;
    int           a;
    int           b;
    int           product;
    int           first;
    int           second;
    int           want;
    int           wrong;
    logic [255:0] beat;

    for (int i = 0; i < 256; i++)
      for (int s = 0; s < 2; s++)
        share[s][i] = int'(slot_share[slot][i][s]);

    // One loop over the beats, so that the compiled bench stays small
    for (int index = 0; index < share_beats.size(); index++) begin
      beat = share_beats[index];
      if (index % 32 == 0) begin
        partner = op == OP_INTT ? index / 32 : 6 - index / 32;
        neighbour = partner == 6 ? 5 : partner + 1;
        start = int'(beat[196:192]);
      end
      group = (start + index) % 32;

      // Group bits fill the word bits other than m and n, from the bottom
      base = 0;
      position = 0;
      for (int w = 0; w < 7; w++) begin
        if (w != partner && w != neighbour) begin
          base |= ((group >> position) & 1) << w;
          position++;
        end
      end

      for (int pair = 0; pair < 2; pair++) begin
        word_a = base | (pair << neighbour);
        word_b = word_a | (1 << partner);
        if (op == OP_INTT)
          address = 128 + (128 >> partner) - 1 - (word_a >> (partner + 1));
        else
          address = (64 >> partner) + (word_a >> (partner + 1));
        twiddle = int'(twiddle_data[address][11:0]);
        for (int half = 0; half < 2; half++) begin
          butterfly = 2 * pair + half;
          mask_first = mask_value(beat[48 * butterfly +: 24]);
          mask_second = mask_value(beat[48 * butterfly + 24 +: 24]);
          coef_a = 2 * word_a + half;
          coef_b = 2 * word_b + half;
          for (int s = 0; s < 2; s++) begin
            a = share[s][coef_a];
            b = share[s][coef_b];
            if (op == OP_INTT) begin
              first = half_mod((a + b) % Q);
              second = twiddle * ((b - a + Q) % Q) % Q;
            end else begin
              product = twiddle * b % Q;
              first = (a + product) % Q;
              second = (a - product + Q) % Q;
            end
            if (s == 0) begin
              first = (first + mask_first) % Q;
              second = (second + mask_second) % Q;
            end else begin
              first = (first - mask_first + Q) % Q;
              second = (second - mask_second + Q) % Q;
            end
            share[s][coef_a] = first;
            share[s][coef_b] = second;
          end
        end
      end
    end

    // The model must agree with the reference vectors wherever they give the result
    wrong = 0;
    for (int i = 0; i < 256; i++) begin
      for (int s = 0; s < 2; s++)
        slot_share[slot][i][s] = 12'(share[s][i]);
      want = expected_coefficient(slot, i);
      if (want >= 0 && (share[0][i] + share[1][i]) % Q != want)
        wrong++;
    end
    check(wrong == 0, $sformatf("share model of op %0d on slot %0d disagrees with the reference vector in %0d coefficients",
                                op, slot, wrong));
    slot_exact[slot] = 1'b1;
    share_transforms++;
  endfunction

  // ---------------------------------------------------------------
  // Commands held by the tile
  // ---------------------------------------------------------------
  typedef struct packed {
    int op;
    int slot;
    int frame;
    bit confirmed;
  } command_t;

  command_t pending [$];
  longint   pending_change_edge = 0;
  longint   ring_edge           = 0;

  int       head_rand_beats     = 0;
  int       rand_credit         = 0;
  int       rand_depth          = 0;
  longint   head_beat_cycle [3] = '{default: 0};
  bit       head_stalled        = 1'b0;

  int       core_reset_count    = 0;
  bit       reset_aborted       = 1'b0;
  bit       reset_quiet         = 1'b0;
  int       quiet_resets        = 0;
  longint   recent_write_cycle  = -1000;
  int       recent_write_slot   = -1;

  int       transforms_finished   = 0;
  int       loads_finished        = 0;
  int       stores_finished       = 0;
  bit       transform_since_reset = 1'b0;
  longint   transform_pop_edge    = -1000;
  longint   last_span             = 0;
  longint   last_span_late        = 0;
  bit       last_stalled          = 1'b0;
  longint   previous_start        = 0;
  bit       pair_open             = 1'b0;
  bit       rand_gap_in_pair      = 1'b0;
  longint   worst_start_to_start  = 0;
  int       start_pairs           = 0;

  function automatic bit head_is(int op);
    return pending.size() > 0 && pending[0].op == op;
  endfunction

  function automatic bit head_is_transform();
    return head_is(OP_NTT) || head_is(OP_INTT);
  endfunction

  function automatic bit command_legal(int op, int arg);
    if (op < OP_LOAD || op > OP_STORE)
      return 1'b0;
    if (op == OP_TWIDDLE)
      return arg == 0;
    return arg <= 7;
  endfunction

  function automatic void pop_head();
    void'(pending.pop_front());
    pending_change_edge = ring_edge;
    head_rand_beats = 0;
    head_stalled = 1'b0;
  endfunction

  function automatic void transform_started();
    longint span;
    if (pair_open && !rand_gap_in_pair && !last_stalled) begin
      span = core_cycle - previous_start;
      start_pairs++;
      if (span > worst_start_to_start)
        worst_start_to_start = span;
      check(span <= BOUND_CYCLES,
            $sformatf("transform started %0d cycles after the previous one, above %0d", span, BOUND_CYCLES));
    end
    pair_open = 1'b0;
    rand_gap_in_pair = 1'b0;
    previous_start = core_cycle;
  endfunction

  function automatic void transform_finished();
    command_t head;
    bit       known;
    head = pending[0];
    last_span = core_cycle - head_beat_cycle[0];
    last_span_late = core_cycle - head_beat_cycle[2];
    last_stalled = head_stalled;
    known = slot_exact[head.slot] && rand_exact && twiddle_loaded;
    apply_transform(head.op, head.slot);
    share_beats.delete();
    share_open = known;
    share_slot = head.slot;
    share_op = head.op;
    rand_consume(TRANSFORM_BEATS);
    transforms_finished++;
    transform_since_reset = 1'b1;
    recent_write_slot = head.slot;
    recent_write_cycle = core_cycle;
    pop_head();
    transform_pop_edge = ring_edge;
    pair_open = pending.size() > 0 && pending[0].confirmed && (pending[0].op == OP_NTT || pending[0].op == OP_INTT);
    rand_gap_in_pair = 1'b0;
  endfunction

  function automatic void spoil_slot(int slot);
    if (slot == 8)
      twiddle_loaded = 1'b0;
    else if (slot >= 0 && slot < 8) begin
      slot_kind[slot] = KIND_UNDEF;
      slot_exact[slot] = 1'b0;
    end
  endfunction

  // ---------------------------------------------------------------
  // Load source
  // ---------------------------------------------------------------
  typedef struct packed {
    int kind;
    int vector;
    int slot;
    int shares;
  } load_job_t;

  load_job_t   load_jobs [$];
  logic [95:0] load_beats [256];
  bit          load_built      = 1'b0;
  int          load_index      = 0;
  bit          load_just_ended = 1'b0;
  int          load_pace       = 0;
  int          load_reset_seen = 0;

  function automatic int load_length(load_job_t job);
    return job.kind == KIND_TWIDDLE ? 256 : 64;
  endfunction

  // Shares of q to 4095 are legal and are reduced by one subtraction of q in the tile.
  function automatic logic [23:0] make_shares(int x, int mode, int index);
    int          x0;
    int          x1;
    int          s0;
    int          s1;
    int          low;
    int          high;
    int unsigned r;

    r = load_random();
    if (mode == SHARES_PLAIN) begin
      x0 = int'(r % Q);
      x1 = (x - x0 + Q) % Q;
      s0 = x0;
      s1 = x1;
    end else if (mode == SHARES_SWEEP) begin
      x0 = (index * 7) % 767;
      x1 = (x - x0 + Q) % Q;
      s0 = x0 + Q;
      s1 = x1 <= 766 ? x1 + Q : x1;
    end else if (mode == SHARES_SEVEN) begin
      x0 = (x - 7 + Q) % Q;
      x1 = 7;
      s0 = (x0 <= 766 && r[0]) ? x0 + Q : x0;
      s1 = x1 + Q;
    end else if (x <= 1532 && r[0]) begin
      low = x > 766 ? x - 766 : 0;
      high = x < 766 ? x : 766;
      x0 = low + int'((r >> 8) % (high - low + 1));
      x1 = x - x0;
      s0 = x0 + Q;
      s1 = x1 + Q;
    end else begin
      case (r[2:1])
        2'd0:    x0 = 0;
        2'd1:    x0 = 766;
        default: x0 = int'((r >> 8) % 767);
      endcase
      x1 = (x - x0 + Q) % Q;
      s0 = x0 + Q;
      s1 = (x1 <= 766 && r[3]) ? x1 + Q : x1;
    end

    // Lane 0 of this mode keeps q + 7 in share 1
    if (r[4] && !(mode == SHARES_SEVEN && index % 4 == 0))
      return {s0[11:0], s1[11:0]};
    return {s1[11:0], s0[11:0]};
  endfunction

  function automatic void build_load_beats();
    load_job_t job;
    int        x;
    job = load_jobs[0];
    if (job.kind == KIND_TWIDDLE) begin
      for (int i = 0; i < 256; i++)
        load_beats[i] = {load_random(), load_random(), twiddle_data[i]};
    end else begin
      for (int j = 0; j < 64; j++) begin
        for (int k = 0; k < 4; k++) begin
          x = vector_value(job.kind, job.vector, 4 * j + k);
          load_beats[j][24 * k +: 24] = make_shares(x, job.shares, 4 * j + k);
        end
      end
    end
    load_built = 1'b1;
  endfunction

  bit load_ready_was_low;

  always @(posedge core_clk) begin
    bit        transfer;
    bit        offer;
    load_job_t job;
    int        want;

    if (load_reset_seen != core_reset_count) begin
      load_reset_seen = core_reset_count;
      load_index = 0;
      load_built = 1'b0;
      load_just_ended = 1'b0;
      load_valid <= 1'b0;
    end else begin
      transfer = load_valid && load_ready === 1'b1;

      // Port rules
      if (checking && core_rst_n !== 1'b1) begin
        check(load_ready === 1'b0, "load_ready high during the core reset");
        transfer = 1'b0;
      end else if (checking) begin
        check(!$isunknown(load_ready), "load_ready unknown");
        if (load_just_ended)
          check(load_ready !== 1'b1, "load_ready still high after the last beat of a LOAD");
        if (load_ready === 1'b1 && !head_is(OP_LOAD) && !head_is(OP_TWIDDLE))
          fail("load_ready high while no LOAD or LOAD_TWIDDLE runs");
        // A registered ready may fall for one cycle before the last beat
        if (load_index > 0 && load_index == load_length(load_jobs[0]) - 1)
          check(load_ready === 1'b1 || !load_ready_was_low,
                $sformatf("load_ready low two cycles running before the last beat %0d", load_index));
        else if (load_index > 0)
          check(load_ready === 1'b1, $sformatf("load_ready fell inside a LOAD after beat %0d", load_index));
      end
      load_ready_was_low = load_index > 0 && load_ready !== 1'b1;
      load_just_ended = 1'b0;

      // Beat taken
      if (transfer) begin
        job = load_jobs[0];
        want = job.kind == KIND_TWIDDLE ? OP_TWIDDLE : OP_LOAD;
        check(head_is(want) && (want == OP_TWIDDLE || pending[0].slot == job.slot),
              $sformatf("load beat %0d taken while the running command is not the expected LOAD", load_index));
        load_index++;
        if (load_index == load_length(job)) begin
          if (job.kind == KIND_TWIDDLE) begin
            twiddle_loaded = 1'b1;
            recent_write_slot = 8;
          end else begin
            slot_kind[job.slot] = job.kind;
            slot_vector[job.slot] = job.vector;
            recent_write_slot = job.slot;
            for (int i = 0; i < 256; i++) begin
              for (int share = 0; share < 2; share++) begin
                slot_share[job.slot][i][share] = load_beats[i / 4][24 * (i % 4) + 12 * share +: 12];
                if (slot_share[job.slot][i][share] >= Q)
                  slot_share[job.slot][i][share] -= Q;
              end
            end
            slot_exact[job.slot] = 1'b1;
          end
          recent_write_cycle = core_cycle;
          loads_finished++;
          if (head_is(want))
            pop_head();
          void'(load_jobs.pop_front());
          load_index = 0;
          load_built = 1'b0;
          load_just_ended = 1'b1;
        end
      end

      // Next offer, held until it transfers
      if (!load_valid || transfer) begin
        offer = 1'b0;
        if (load_jobs.size() > 0) begin
          if (!load_built)
            build_load_beats();
          case (load_pace)
            0:       offer = 1'b1;
            1:       offer = load_random() % 3 != 0;
            default: offer = load_random() % 8 == 0;
          endcase
        end
        load_valid <= offer;
        load_data <= offer ? load_beats[load_index] : {load_random(), load_random(), load_random()};
      end
    end
  end

  // ---------------------------------------------------------------
  // Store sink
  // ---------------------------------------------------------------
  int          store_pace        = 0;
  int          store_index       = 0;
  bit          store_waiting     = 1'b0;
  logic [95:0] store_waiting_data;
  int          store_expect [256];
  int          store_reset_seen  = 0;
  int          store_burst_left  = 0;
  bit          store_burst_ready = 1'b1;
  bit          store_exact       = 1'b0;

  function automatic bit store_ready_next();
    case (store_pace)
      0: return 1'b1;
      1: return store_random() % 2 == 0;
      2: begin
        if (store_burst_left == 0) begin
          store_burst_ready = ~store_burst_ready;
          store_burst_left = store_burst_ready ? 1 + int'(store_random() % 12) : 1 + int'(store_random() % 40);
        end
        store_burst_left--;
        return store_burst_ready;
      end
      3: return ~store_ready;
      4: return store_random() % 8 == 0;
      default: return 1'b0;
    endcase
  endfunction

  always @(posedge core_clk) begin
    bit          transfer;
    logic [11:0] b0;
    logic [11:0] b1;
    int          want;
    int          slot;

    if (store_reset_seen != core_reset_count) begin
      store_reset_seen = core_reset_count;
      store_index = 0;
      store_waiting = 1'b0;
    end
    transfer = 1'b0;

    if (checking && core_rst_n !== 1'b1) begin
      check(store_valid === 1'b0, "store_valid high during the core reset");
      store_waiting = 1'b0;
    end else if (checking) begin
      check(!$isunknown(store_valid), "store_valid unknown");
      if (store_waiting)
        check(store_valid === 1'b1 && store_data === store_waiting_data,
              $sformatf("store beat %0d withdrawn or changed before it transferred", store_index));
      if (store_valid === 1'b1 && !head_is(OP_STORE))
        fail("store_valid high while no STORE runs");
      store_waiting = store_valid === 1'b1 && store_ready == 1'b0;
      store_waiting_data = store_data;
      transfer = store_valid === 1'b1 && store_ready && head_is(OP_STORE);
    end

    if (transfer) begin
      slot = pending[0].slot;
      if (store_index == 0) begin
        for (int i = 0; i < 256; i++)
          store_expect[i] = expected_coefficient(slot, i);
        store_exact = slot_exact[slot] && rand_exact;
      end

      // Shares of a freshly loaded slot follow from the load shares and the beats the store took
      if (store_exact) begin
        checks++;
        exact_checks++;
        if (rand_owed > 0 || rand_taken.size() < store_index + 14)
          fail($sformatf("STORE beat %0d left the tile after only %0d randomness beats were taken for it",
                         store_index, rand_taken.size() - rand_owed));
        else if (store_data !== exact_store_beat(slot, store_index))
          fail($sformatf("STORE slot %0d beat %0d: shares %h, expected %h from the load shares and randomness",
                         slot, store_index, store_data, exact_store_beat(slot, store_index)));
      end
      for (int k = 0; k < 4; k++) begin
        want = store_expect[4 * store_index + k];
        if (want >= 0) begin
          b0 = store_data[24 * k +: 12];
          b1 = store_data[24 * k + 12 +: 12];
          checks++;
          store_checks++;
          if ($isunknown({b0, b1}) || int'(b0 ^ b1) != want)
            fail($sformatf("STORE slot %0d coefficient %0d: b0 ^ b1 = %0d, expected %0d",
                           slot, 4 * store_index + k, b0 ^ b1, want));
        end
      end
      store_index++;
      if (store_index == 64) begin
        store_index = 0;
        stores_finished++;
        pop_head();
        rand_credit = rand_depth;
        rand_consume(STORE_BEATS);
      end
    end

    store_ready <= store_ready_next();
  end

  // ---------------------------------------------------------------
  // Randomness source
  // ---------------------------------------------------------------
  int     rand_mode               = 0;
  int     rand_stall_beat         = -1;
  int     rand_stall_length       = 0;
  int     rand_store_stall_beat   = -1;
  int     rand_store_stall_length = 0;
  int     rand_stall_left         = 0;
  int     rand_reset_seen         = 0;
  longint rand_beats_total        = 0;
  longint store_rand_beats        = 0;

  // The port may hold beats ahead of any consumer. Beats taken while no consumer runs are credited to
  // the next one, and a transform starts at the refill that its first group triggers.
  function automatic void rand_to_transform();
    if (head_rand_beats == 0 && rand_credit > 0) begin
      head_rand_beats = rand_credit;
      rand_credit = 0;
    end
    if (head_rand_beats < rand_depth + 3)
      head_beat_cycle[head_rand_beats < rand_depth ? 0 : head_rand_beats - rand_depth] = core_cycle;
    if (head_rand_beats == rand_depth)
      transform_started();
    head_rand_beats++;
    if (head_rand_beats == rand_stall_beat) begin
      rand_stall_left = rand_stall_length;
      rand_stall_beat = -1;
    end
    if (head_rand_beats == TRANSFORM_BEATS)
      transform_finished();
  endfunction

  always @(posedge core_clk) begin
    bit transfer;
    bit offer;

    if (rand_reset_seen != core_reset_count) begin
      rand_reset_seen = core_reset_count;
      rand_stall_left = 0;
    end
    transfer = rand_valid && rand_ready === 1'b1;

    if (checking && core_rst_n !== 1'b1) begin
      check(rand_ready === 1'b0, "rand_ready high during the core reset");
      transfer = 1'b0;
    end else if (checking) begin
      check(!$isunknown(rand_ready), "rand_ready unknown");
    end

    // Beat taken, counted against the running command
    if (transfer && checking) begin
      rand_beats_total++;
      rand_record(rand_data);
      if (head_is_transform()) begin
        rand_to_transform();
      end else if (head_is(OP_STORE)) begin
        store_rand_beats++;
        rand_credit = 0;
      end else begin
        rand_credit++;
        if (pending.size() == 0 && rand_credit > rand_depth)
          rand_depth = rand_credit;
        check(rand_credit <= BUFFER_MAX,
              $sformatf("%0d randomness beats taken while no transform or store ran", rand_credit));
      end
    end

    if (rand_store_stall_beat >= 0 && head_is(OP_STORE) && store_index >= rand_store_stall_beat) begin
      rand_stall_left = rand_store_stall_length;
      rand_store_stall_beat = -1;
    end

    // Stall bookkeeping for the cycle counts
    if (!rand_valid && head_is_transform() && head_rand_beats > 0)
      head_stalled = 1'b1;
    if (!rand_valid && pair_open)
      rand_gap_in_pair = 1'b1;

    // Next offer, held until it transfers
    if (!rand_valid || transfer) begin
      if (rand_stall_left > 0) begin
        rand_stall_left--;
        offer = 1'b0;
      end else begin
        case (rand_mode)
          0:       offer = 1'b1;
          1:       offer = rand_random() % 4 != 0;
          default: offer = rand_random() % 3 == 0;
        endcase
      end
      rand_valid <= offer;
      rand_data <= {rand_random(), rand_random(), rand_random(), rand_random(),
                    rand_random(), rand_random(), rand_random(), rand_random()};
    end
  end

  // A core reset aborts every held command and leaves the slot being written undefined.
  always @(negedge core_rst_n) begin
    if (checking) begin
      core_reset_count++;
      reset_aborted = pending.size() > 0;
      rand_exact = 1'b0;
      rand_taken.delete();
      rand_owed = 0;
      share_open = 1'b0;
      share_beats.delete();
      reset_quiet = pending.size() == 0 && pending_change_edge <= ring_edge - 17 && transform_pop_edge <= ring_edge - 17;
      if (reset_quiet)
        quiet_resets++;
      rand_credit = 0;
      if (pending.size() > 0) begin
        case (pending[0].op)
          OP_LOAD, OP_NTT, OP_INTT: spoil_slot(pending[0].slot);
          OP_TWIDDLE:               spoil_slot(8);
          default:                  ;
        endcase
      end
      if (core_cycle - recent_write_cycle < 40)
        spoil_slot(recent_write_slot);
      pending.delete();
      pending_change_edge = ring_edge;
      load_jobs.delete();
      head_rand_beats = 0;
      head_stalled = 1'b0;
      pair_open = 1'b0;
      transform_since_reset = 1'b0;
    end
  end

  // ---------------------------------------------------------------
  // Ring frames
  // ---------------------------------------------------------------
  typedef struct packed {
    bit         valid;
    logic [7:0] data;
    int         id;
    int         pos;
  } ring_entry_t;

  ring_entry_t ring_tx [$];
  ring_entry_t ring_now      = '0;
  ring_entry_t ring_hist [4] = '{default: '0};

  int         frame_len         [FRAMES];
  logic [7:0] frame_byte        [FRAMES][16];
  logic [7:0] frame_out         [FRAMES][16];
  int         frame_fate        [FRAMES];
  bit         frame_cut         [FRAMES];
  bit         frame_done        [FRAMES];
  bit         frame_passed      [FRAMES];
  bit         frame_decided     [FRAMES];
  bit         frame_live        [FRAMES];
  int         frame_result      [FRAMES];
  longint     frame_decide_edge [FRAMES];
  int         frame_core_low    [FRAMES];
  int         frame_core_high   [FRAMES];
  int         next_frame        = 0;

  // STATUS replies, recorded when the flags byte is seen
  bit         status_stable     [FRAMES];
  int         status_held       [FRAMES];
  bit         status_since      [FRAMES];
  longint     status_span       [FRAMES];
  longint     status_span_late  [FRAMES];
  bit         status_stalled    [FRAMES];
  bit         status_zero       [FRAMES];
  int         last_flags        = 0;
  int         last_queue        = 0;
  int         last_count        = 0;
  int         flag_checks [3]   = '{default: 0};
  int         stable_replies    = 0;
  int         zero_replies      = 0;

  // Ring and reset history, counted in ring edges
  int     ring_active_edges     = 0;
  longint ring_low_edge         = 0;
  int     ring_assert_count     = 0;
  int     ring_assert_seen      = 0;
  int     core_low_edges        = 1;
  int     core_high_edges       = 0;
  int     core_assert_seen_ring = 0;
  longint core_reset_edge       = 0;

  always @(negedge ring_rst_n)
    ring_assert_count++;

  // ---------------------------------------------------------------
  // Sticky flag expectations
  // ---------------------------------------------------------------
  longint sure_low    [3][EVENTS];
  longint sure_high   [3][EVENTS];
  int     sure_count  [3] = '{default: 0};
  longint maybe_low   [3][EVENTS];
  longint maybe_high  [3][EVENTS];
  int     maybe_count [3] = '{default: 0};
  longint last_clear_edge = -100;

  function automatic void sticky_event(int flag, longint low, longint high, bit sure);
    int last;
    int slot;
    last = (maybe_count[flag] + EVENTS - 1) % EVENTS;
    if (maybe_count[flag] > 0 && maybe_high[flag][last] >= low - 1) begin
      if (high > maybe_high[flag][last])
        maybe_high[flag][last] = high;
    end else begin
      slot = maybe_count[flag] % EVENTS;
      maybe_low[flag][slot] = low;
      maybe_high[flag][slot] = high;
      maybe_count[flag]++;
    end
    if (sure) begin
      last = (sure_count[flag] + EVENTS - 1) % EVENTS;
      if (sure_count[flag] > 0 && sure_high[flag][last] >= low - 1) begin
        if (high > sure_high[flag][last])
          sure_high[flag][last] = high;
      end else begin
        slot = sure_count[flag] % EVENTS;
        sure_low[flag][slot] = low;
        sure_high[flag][slot] = high;
        sure_count[flag]++;
      end
    end
  endfunction

  // 1 when a setting event surely falls between the previous clear and this one, 0 when none can, 2 otherwise.
  function automatic int sticky_expect(int flag, longint clear_edge);
    int n;
    int slot;
    n = sure_count[flag] < EVENTS ? sure_count[flag] : EVENTS;
    for (int i = 0; i < n; i++) begin
      slot = (sure_count[flag] - 1 - i) % EVENTS;
      if (sure_high[flag][slot] >= last_clear_edge + 2 && sure_low[flag][slot] <= clear_edge - 1)
        return 1;
    end
    n = maybe_count[flag] < EVENTS ? maybe_count[flag] : EVENTS;
    for (int i = 0; i < n; i++) begin
      slot = (maybe_count[flag] - 1 - i) % EVENTS;
      if (maybe_high[flag][slot] >= last_clear_edge - 1 && maybe_low[flag][slot] <= clear_edge + 1)
        return 2;
    end
    return 0;
  endfunction

  // ---------------------------------------------------------------
  // Ring monitor
  // ---------------------------------------------------------------
  function automatic void decide_command(int id);
    command_t entry;
    int       op;
    int       arg;
    op = frame_byte[id][1];
    arg = frame_byte[id][2];
    frame_decided[id] = 1'b1;
    frame_decide_edge[id] = ring_edge;
    frame_core_low[id] = core_low_edges;
    frame_core_high[id] = core_high_edges;
    frame_live[id] = 1'b0;
    if (command_legal(op, arg) && core_rst_n === 1'b1) begin
      entry.op = op;
      entry.slot = arg;
      entry.frame = id;
      entry.confirmed = 1'b0;
      pending.push_back(entry);
      pending_change_edge = ring_edge;
      frame_live[id] = 1'b1;
    end
  endfunction

  function automatic void sample_ring_byte(ring_entry_t entry);
    int id;
    id = entry.id;
    if (entry.pos == 0) begin
      if (ring_rst_n !== 1'b1 || ring_active_edges <= 1)
        frame_fate[id] = FATE_DROP;
      else if (ring_active_edges <= 5)
        frame_fate[id] = FATE_EITHER;
      else
        frame_fate[id] = FATE_PASS;
    end
    if (ring_low_edge == ring_edge)
      frame_cut[id] = 1'b1;
    if (entry.pos == 3 && frame_byte[id][0] == NODE && frame_byte[id][1] != OP_STATUS
        && (core_low_edges > 0 || core_high_edges <= 4))
      reset_quiet = 1'b0;
    if (entry.pos == 3 && frame_byte[id][0] == NODE && frame_byte[id][1] != OP_STATUS
        && !frame_cut[id] && frame_fate[id] == FATE_PASS)
      decide_command(id);
  endfunction

  function automatic void command_result(int id, logic [7:0] result);
    int     op;
    int     arg;
    int     low;
    int     high;
    bit     ok;
    longint decided;
    command_t entry;

    op = frame_byte[id][1];
    arg = frame_byte[id][2];
    decided = frame_decide_edge[id];
    frame_result[id] = result;
    checks++;

    if (!command_legal(op, arg)) begin
      if (result != RESULT_BAD)
        fail($sformatf("request op %02x argument %02x answered %02x, expected 04", op, arg, result));
      sticky_event(FLAG_BAD, decided, decided + 1, 1'b1);
      return;
    end

    low = frame_core_low[id];
    high = frame_core_high[id];
    if (low >= 6)
      ok = result == RESULT_RESET;
    else if (low >= 3)
      ok = result == RESULT_BUSY || result == RESULT_RESET;
    else if (low >= 1 || high <= 4)
      ok = result >= RESULT_OK && result <= RESULT_RESET;
    else
      ok = result == RESULT_OK || result == RESULT_BUSY;
    if (!ok)
      fail($sformatf("command op %0d slot %0d answered %02x (core reset seen for %0d ring edges, released for %0d)",
                     op, arg, result, low, high));

    if (result == RESULT_BUSY || result == RESULT_RESET)
      sticky_event(FLAG_REFUSED, decided, decided + 1, 1'b1);
    if (result == RESULT_RESET)
      sticky_event(FLAG_ABORTED, decided, decided + 1, 1'b1);

    for (int i = pending.size() - 1; i >= 0; i--) begin
      if (pending[i].frame == id) begin
        if (result == RESULT_OK && frame_live[id]) begin
          entry = pending[i];
          entry.confirmed = 1'b1;
          pending[i] = entry;
        end else begin
          pending.delete(i);
          pending_change_edge = ring_edge;
        end
        break;
      end
    end

    if (result == RESULT_OK) begin
      high = 0;
      foreach (pending[i])
        if (pending[i].confirmed)
          high++;
      check(high <= 2, $sformatf("command op %0d slot %0d accepted while two commands were held", op, arg));
    end
  endfunction

  function automatic void status_flags(int id, logic [7:0] flags);
    longint clear_edge;
    int     want;

    clear_edge = ring_edge - 1;
    status_stable[id] = pending_change_edge <= ring_edge - 17 && transform_pop_edge <= ring_edge - 17
                        && core_high_edges >= 20 && ring_active_edges >= 12;
    status_held[id] = pending.size();
    foreach (pending[i])
      if (!pending[i].confirmed)
        status_stable[id] = 1'b0;
    status_since[id] = transform_since_reset;
    status_span[id] = last_span;
    status_span_late[id] = last_span_late;
    status_stalled[id] = last_stalled;
    status_zero[id] = !transform_since_reset && core_reset_edge <= ring_edge - 8;

    check(flags[7:6] == 2'b00, $sformatf("STATUS flags %02x has bits 7:6 set", flags));

    want = sticky_expect(FLAG_REFUSED, clear_edge);
    flag_checks[want]++;
    if (want != 2)
      check(flags[2] == want[0], $sformatf("STATUS refused flag %0d, expected %0d", flags[2], want));
    want = sticky_expect(FLAG_ABORTED, clear_edge);
    flag_checks[want]++;
    if (want != 2)
      check(flags[3] == want[0], $sformatf("STATUS aborted flag %0d, expected %0d", flags[3], want));
    want = sticky_expect(FLAG_BAD, clear_edge);
    flag_checks[want]++;
    if (want != 2)
      check(flags[4] == want[0], $sformatf("STATUS bad flag %0d, expected %0d", flags[4], want));

    if (core_low_edges >= 6)
      check(flags[5] == 1'b1, "STATUS in-reset flag low during a core reset");
    if (core_high_edges >= 7)
      check(flags[5] == 1'b0, "STATUS in-reset flag high after the core reset ended");

    last_clear_edge = clear_edge;
  endfunction

  function automatic void status_reply(int id);
    logic [7:0] flags;
    logic [7:0] queue;
    int         count;

    flags = frame_out[id][2];
    queue = frame_out[id][3];
    count = {frame_out[id][4], frame_out[id][5]};
    last_flags = flags;
    last_queue = queue;
    last_count = count;

    check(queue[7:2] == 0 && queue[1:0] != 2'd3, $sformatf("STATUS queue byte %02x out of range", queue));
    if (status_zero[id]) begin
      zero_replies++;
      check(count == 0, $sformatf("STATUS count %0d after a core reset, with no transform finished since", count));
    end
    if (status_stable[id]) begin
      stable_replies++;
      check(queue == status_held[id], $sformatf("STATUS queue %0d, expected %0d", queue, status_held[id]));
      check(flags[0] == (queue != 0), $sformatf("STATUS busy %0d with queue %0d", flags[0], queue));
      check(flags[1] == (queue == 2), $sformatf("STATUS full %0d with queue %0d", flags[1], queue));
      if (!status_since[id]) begin
        check(count == 0, $sformatf("STATUS count %0d with no transform since the core reset", count));
      end else begin
        check(count >= TRANSFORM_BEATS && count >= status_span_late[id] && count <= status_span[id] + 60,
              $sformatf("STATUS count %0d for a transform whose beats spanned %0d cycles", count, status_span[id]));
        if (!status_stalled[id])
          check(count <= BOUND_CYCLES, $sformatf("STATUS count %0d above %0d", count, BOUND_CYCLES));
      end
    end
  endfunction

  function automatic void check_ring_byte(int id, int pos, logic [7:0] data);
    logic [7:0] want;
    bit         request;
    int         op;

    frame_out[id][pos] = data;
    request = frame_byte[id][0] == NODE;
    op = frame_len[id] > 1 ? int'(frame_byte[id][1]) : -1;
    if ($isunknown(data)) begin
      fail($sformatf("ring_out_data unknown in byte %0d of a frame", pos));
      return;
    end

    if (!request)
      want = frame_byte[id][pos];
    else if (pos == 0)
      want = REPLY;
    else if (op == OP_STATUS && pos == 2) begin
      status_flags(id, data);
      return;
    end else if (op == OP_STATUS && pos >= 3 && pos <= 5)
      return;
    else if (pos == 3) begin
      command_result(id, data);
      return;
    end else
      want = frame_byte[id][pos];

    check(data == want, $sformatf("ring_out byte %0d of a frame with header %02x: %02x, expected %02x",
                                  pos, frame_byte[id][0], data, want));
  endfunction

  function automatic void check_ring_output(ring_entry_t entry);
    bit out_valid;
    int id;

    out_valid = ring_out_valid === 1'b1;
    check(!$isunknown(ring_out_valid), "ring_out_valid unknown");
    if (ring_rst_n !== 1'b1)
      check(ring_out_valid === 1'b0, "ring_out_valid high during the ring reset");
    if (!entry.valid) begin
      if (ring_rst_n === 1'b1)
        check(!out_valid, "ring_out_valid high two edges after an idle input cycle");
      return;
    end

    id = entry.id;
    if (ring_low_edge > ring_edge - 2)
      frame_cut[id] = 1'b1;
    if (frame_fate[id] == FATE_EITHER)
      frame_fate[id] = (entry.pos == 0 && !frame_cut[id] && out_valid) ? FATE_PASS : FATE_DROP;

    if (frame_cut[id] || frame_fate[id] == FATE_DROP)
      check(!out_valid, $sformatf("byte %0d of a frame cut or dropped by the ring reset was forwarded", entry.pos));
    else if (!out_valid)
      fail($sformatf("byte %0d of a frame with header %02x missing on ring_out", entry.pos, frame_byte[id][0]));
    else
      check_ring_byte(id, entry.pos, ring_out_data);

    if (entry.pos == frame_len[id] - 1) begin
      frame_passed[id] = !frame_cut[id] && frame_fate[id] == FATE_PASS;
      if (frame_passed[id] && frame_byte[id][0] == NODE && frame_len[id] >= 6 && frame_byte[id][1] == OP_STATUS)
        status_reply(id);
      frame_done[id] = 1'b1;
    end
  endfunction

  always @(posedge ring_side_clk) begin
    ring_edge++;

    // Reset history
    if (ring_rst_n !== 1'b1)
      ring_active_edges = 0;
    else
      ring_active_edges++;
    if (ring_rst_n !== 1'b1 || ring_assert_count != ring_assert_seen) begin
      ring_low_edge = ring_edge;
      ring_assert_seen = ring_assert_count;
    end
    if (core_rst_n !== 1'b1 || core_reset_count != core_assert_seen_ring) begin
      core_low_edges++;
      if (core_low_edges == 1)
        core_reset_edge = ring_edge;
      core_high_edges = 0;
      core_assert_seen_ring = core_reset_count;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end

    // The ring node sets aborted while the core reset flag is set, and a ring reset clears it.
    // A reset of an idle tile with no command near it aborts nothing, so aborted stays clear.
    if (ring_active_edges < 3)
      last_clear_edge = ring_edge;
    else if (core_low_edges >= 3 && !reset_quiet)
      sticky_event(FLAG_ABORTED, ring_edge, ring_edge + 1, reset_aborted);
    else if ((core_low_edges > 0 || core_high_edges <= 4) && !reset_quiet)
      sticky_event(FLAG_ABORTED, ring_edge, ring_edge + 1, 1'b0);

    // Input byte, and the output two edges after it
    ring_hist[ring_edge % 4] = ring_now;
    if (ring_now.valid)
      sample_ring_byte(ring_now);
    if (checking && ring_edge > 2)
      check_ring_output(ring_hist[(ring_edge - 2) % 4]);

    // Next input byte
    if (ring_tx.size() > 0) begin
      ring_now = ring_tx.pop_front();
    end else begin
      ring_now.valid = 1'b0;
      ring_now.data = ring_random();
      ring_now.id = -1;
      ring_now.pos = 0;
    end
    ring_in_valid <= ring_now.valid;
    ring_in_data <= ring_now.data;
  end

  // ---------------------------------------------------------------
  // Ring controller
  // ---------------------------------------------------------------
  logic [7:0] tx_frame [16];
  int         refusals = 0;

  task automatic ring_wait(input int edges);
    repeat (edges) @(posedge ring_side_clk);
    #1;
  endtask

  task automatic core_wait(input int edges);
    repeat (edges) @(posedge core_clk);
    #1;
  endtask

  task automatic send_frame(input int length, input int gap, output int id);
    ring_entry_t entry;
    id = next_frame % FRAMES;
    next_frame++;
    frame_len[id] = length;
    frame_fate[id] = FATE_PASS;
    frame_cut[id] = 1'b0;
    frame_done[id] = 1'b0;
    frame_passed[id] = 1'b0;
    frame_decided[id] = 1'b0;
    frame_live[id] = 1'b0;
    frame_result[id] = -1;
    for (int pos = 0; pos < length; pos++) begin
      frame_byte[id][pos] = tx_frame[pos];
      frame_out[id][pos] = 8'h00;
      entry.valid = 1'b1;
      entry.data = tx_frame[pos];
      entry.id = id;
      entry.pos = pos;
      ring_tx.push_back(entry);
    end
    for (int i = 0; i < gap; i++) begin
      entry.valid = 1'b0;
      entry.data = ring_random();
      entry.id = -1;
      entry.pos = 0;
      ring_tx.push_back(entry);
    end
  endtask

  task automatic send_idle(input int cycles);
    ring_entry_t entry;
    for (int i = 0; i < cycles; i++) begin
      entry.valid = 1'b0;
      entry.data = ring_random();
      entry.id = -1;
      entry.pos = 0;
      ring_tx.push_back(entry);
    end
  endtask

  task automatic wait_frame(input int id);
    int edges;
    edges = 0;
    while (!frame_done[id]) begin
      ring_wait(1);
      edges++;
      if (edges > 2000) begin
        fail("a ring frame never came back");
        return;
      end
    end
  endtask

  task automatic fill_request(input int op, input int arg);
    tx_frame[0] = NODE;
    tx_frame[1] = op;
    tx_frame[2] = arg;
    for (int i = 3; i < 16; i++)
      tx_frame[i] = ring_random();
  endtask

  task automatic request(input int op, input int arg, input int length, output int result);
    int id;
    fill_request(op, arg);
    send_frame(length, 1, id);
    wait_frame(id);
    result = frame_passed[id] ? frame_result[id] : -1;
  endtask

  // The requester retries a refused command, as a ring master does.
  task automatic command(input int op, input int arg);
    int result;
    for (int tries = 0; tries < 5000; tries++) begin
      request(op, arg, 4, result);
      if (result == RESULT_OK || result == RESULT_BAD)
        return;
      refusals++;
    end
    fail($sformatf("command op %0d slot %0d never accepted", op, arg));
  endtask

  task automatic status(output int flags, output int queue, output int count);
    int id;
    for (int tries = 0; tries < 50; tries++) begin
      fill_request(OP_STATUS, ring_random());
      send_frame(6, 1, id);
      wait_frame(id);
      if (frame_passed[id]) begin
        flags = frame_out[id][2];
        queue = frame_out[id][3];
        count = {frame_out[id][4], frame_out[id][5]};
        return;
      end
      ring_wait(2);
    end
    fail("STATUS never answered");
    flags = 0;
    queue = 0;
    count = 0;
  endtask

  task automatic poll();
    int flags;
    int queue;
    int count;
    status(flags, queue, count);
  endtask

  task automatic settle_and_poll();
    ring_wait(24);
    poll();
  endtask

  task automatic wait_idle(input real limit_ns = 200000.0 * TIME_SCALE);
    int  flags;
    int  queue;
    int  count;
    int  idle_polls;
    real deadline;
    idle_polls = 0;
    deadline = $realtime + limit_ns;
    while ($realtime < deadline) begin
      status(flags, queue, count);
      if (queue == 0 && !flags[0]) begin
        if (pending.size() == 0 && load_jobs.size() == 0)
          return;
        idle_polls++;
        if (idle_polls >= 4) begin
          fail($sformatf("tile idle while %0d accepted commands and %0d loads are outstanding",
                         pending.size(), load_jobs.size()));
          pending.delete();
          load_jobs.delete();
          return;
        end
      end else begin
        idle_polls = 0;
      end
      ring_wait(6);
    end
    fail("tile still busy at the time limit");
  endtask

  task automatic load_slot(input int slot, input int kind, input int vector, input int shares = SHARES_PLAIN);
    load_job_t job;
    job.kind = kind;
    job.vector = vector;
    job.slot = slot;
    job.shares = shares;
    load_jobs.push_back(job);
    command(OP_LOAD, slot);
  endtask

  task automatic load_twiddle();
    load_job_t job;
    job.kind = KIND_TWIDDLE;
    job.vector = 0;
    job.slot = 0;
    job.shares = SHARES_PLAIN;
    load_jobs.push_back(job);
    command(OP_TWIDDLE, 0);
  endtask

  // Starts a command frame from an empty ring queue, so byte 3 is sampled five ring edges later.
  task automatic send_timed_request(input int op, input int arg, input int length, output int id, output real byte3_time);
    while (ring_tx.size() > 0)
      ring_wait(1);
    @(posedge ring_side_clk);
    byte3_time = $realtime + 5 * RING_PERIOD;
    #1;
    fill_request(op, arg);
    send_frame(length, 1, id);
  endtask

  // Byte 3 of the request is sampled at ring edge frame_edge + 5, counted from the edge this task starts at.
  // The core reset falls 17 ns after edge fall_edge, so the ring sees its rise at edge fall_edge + 5 first.
  task automatic request_around_reset(input int op, input int arg, input int fall_edge, input int frame_edge,
                                      output int id);
    real fall_delay;
    while (ring_tx.size() > 0)
      ring_wait(1);
    @(posedge ring_side_clk);
    fall_delay = RING_PERIOD * fall_edge + 17.0;
    fork
      begin
        #(fall_delay);
        pulse_core_reset(RESET_MIN);
      end
    join_none
    repeat (frame_edge)
      @(posedge ring_side_clk);
    #1;
    fill_request(op, arg);
    send_frame(4, 1, id);
  endtask

  task automatic pulse_core_reset(input real length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input real length);
    ring_rst_n = 1'b0;
    #(length);
    ring_rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------
  // Start of every run
  // ---------------------------------------------------------------
  task automatic bring_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // The core reset is released for two core_clk edges and asserted again
    // 1 ns after the second, so that the reset synchronizer's output falls
    // even from a two-state start that left it low. The converter's gated
    // valid flags see no clock in reset and in simulation take their
    // asynchronous reset only from that edge; silicon clears them by level.
    core_wait(2);
    core_rst_n = 1'b1;
    core_wait(2);
    core_rst_n = 1'b0;
    if ($realtime < 150.0)
      #(150.0 - $realtime);
    checking = 1'b1;
    #100;
    ring_rst_n = 1'b1;
    #200;
    core_rst_n = 1'b1;
    ring_wait(12);
    poll();
  endtask

  task automatic load_all_slots(input int first_vector);
    for (int k = 0; k < 8; k++)
      load_slot(k, KIND_POLY, (first_vector + k) % 8);
  endtask

  // ---------------------------------------------------------------
  // Run: transform
  // ---------------------------------------------------------------
  task automatic run_transform();
    load_pace = 1;
    load_twiddle();
    for (int k = 0; k < 8; k++) begin
      load_slot(k, KIND_POLY, k);
      command(OP_NTT, k);
      command(OP_STORE, k);
      command(OP_INTT, k);
      command(OP_STORE, k);
    end
    wait_idle();
    settle_and_poll();

    load_pace = 0;
    store_pace = 1;
    for (int k = 0; k < 8; k++) begin
      load_slot(7 - k, KIND_POLY, k);
      command(OP_INTT, 7 - k);
      command(OP_STORE, 7 - k);
      command(OP_NTT, 7 - k);
      command(OP_STORE, 7 - k);
    end
    wait_idle();

    load_slot(2, KIND_NTT, 5);
    command(OP_INTT, 2);
    command(OP_STORE, 2);
    load_slot(3, KIND_INTT, 6);
    command(OP_NTT, 3);
    command(OP_STORE, 3);
    wait_idle();
    settle_and_poll();

    check(share_transforms >= 32, $sformatf("only %0d transforms followed share by share", share_transforms));
  endtask

  // ---------------------------------------------------------------
  // Run: sustained workload
  // ---------------------------------------------------------------
  task automatic run_workload();
    load_twiddle();
    load_all_slots(0);

    for (int k = 0; k < 8; k++) begin
      command(OP_NTT, k);
      command(OP_INTT, k);
    end
    for (int k = 0; k < 8; k++)
      command(OP_STORE, k);
    wait_idle();
    settle_and_poll();

    load_all_slots(3);
    for (int k = 0; k < 8; k++)
      command(OP_INTT, k);
    for (int k = 0; k < 8; k++)
      command(OP_STORE, k);
    for (int k = 0; k < 8; k++)
      command(OP_NTT, k);
    for (int k = 0; k < 8; k++)
      command(OP_NTT, k);
    for (int k = 0; k < 8; k++)
      command(OP_STORE, k);
    wait_idle();
    settle_and_poll();

    $display("FIGURE transform_cycles %0d", worst_start_to_start);
    $display("workload: %0d transforms, %0d start-to-start pairs, %0d refusals while the queue was full",
             transforms_finished, start_pairs, refusals);
    check(start_pairs >= 30, $sformatf("only %0d back-to-back transform pairs measured", start_pairs));
  endtask

  // ---------------------------------------------------------------
  // Run: randomness stalls and store back-pressure
  // ---------------------------------------------------------------
  task automatic run_stalls();
    int flags;
    int queue;
    int count;
    int steady;
    int first;

    first = seed % 8;
    load_twiddle();
    for (int k = 0; k < 4; k++)
      load_slot(k, KIND_POLY, (first + k) % 8);
    wait_idle();

    // Freshly loaded slots stored through randomness gaps and back-pressure
    store_pace = 2;
    rand_mode = 1;
    command(OP_STORE, 2);
    command(OP_STORE, 3);
    wait_idle();
    store_pace = 0;
    rand_mode = 0;

    // Reference length of an unstalled transform
    command(OP_NTT, 0);
    wait_idle();
    ring_wait(24);
    status(flags, queue, count);
    steady = count;
    check(steady == COUNT_CYCLES,
          $sformatf("STATUS count %0d for an unstalled transform, expected %0d", steady, COUNT_CYCLES));

    // Stops of the randomness port inside a layer, at a layer's first group and at the first group
    rand_stall_beat = 100;
    rand_stall_length = 150;
    command(OP_INTT, 0);
    wait_idle();
    ring_wait(24);
    status(flags, queue, count);
    check(count >= steady + 150 - 4 * GROUP_CYCLES,
          $sformatf("STATUS count %0d after a 150-cycle stop, unstalled %0d", count, steady));

    rand_stall_beat = 32;
    rand_stall_length = 45;
    command(OP_NTT, 1);
    command(OP_STORE, 1);
    wait_idle();

    rand_stall_beat = 1;
    rand_stall_length = 20;
    command(OP_INTT, 1);
    command(OP_STORE, 1);
    wait_idle();

    rand_stall_beat = 223;
    rand_stall_length = 30;
    command(OP_NTT, 0);
    command(OP_STORE, 0);
    wait_idle();

    // Irregular randomness through transforms and stores
    rand_mode = 1;
    command(OP_NTT, 2);
    command(OP_STORE, 2);
    command(OP_INTT, 2);
    command(OP_STORE, 2);
    rand_mode = 2;
    command(OP_INTT, 3);
    command(OP_STORE, 3);
    command(OP_NTT, 3);
    wait_idle();
    rand_mode = 0;

    // Stops of the randomness port in mid-store, with store back-pressure
    for (int pace = 0; pace < 5; pace++) begin
      store_pace = pace;
      rand_store_stall_beat = 10 + 9 * pace;
      rand_store_stall_length = 40 + 20 * pace;
      command(OP_STORE, pace % 4);
      wait_idle();
    end

    // Back-pressure and randomness gaps together
    store_pace = 2;
    rand_mode = 1;
    for (int k = 0; k < 4; k++) begin
      command(OP_STORE, k);
      command(OP_NTT, k);
      command(OP_STORE, k);
      command(OP_INTT, k);
    end
    command(OP_STORE, 0);
    wait_idle();
    store_pace = 0;
    rand_mode = 0;
    settle_and_poll();
  endtask

  // ---------------------------------------------------------------
  // Run: ring forwarding, replies and refusals
  // ---------------------------------------------------------------
  task automatic run_ring();
    int          id;
    int          result;
    int          flags;
    int          queue;
    int          count;
    int          header;
    int unsigned r;
    int          bad_op  [12] = '{8'h00, 8'h07, 8'h08, 8'h7f, 8'hff, 8'h86, OP_LOAD, OP_NTT, OP_INTT, OP_STORE, OP_TWIDDLE, OP_TWIDDLE};
    int          bad_arg [12] = '{0, 0, 1, 2, 3, 0, 8, 8'h80, 8'hff, 9, 1, 8'h80};

    load_twiddle();
    for (int k = 0; k < 4; k++)
      load_slot(k, KIND_POLY, k);
    wait_idle();

    // Frames for other nodes and replies pass unchanged
    for (int i = 0; i < 80; i++) begin
      r = test_random();
      case (i % 8)
        0:       header = 8'h20;
        1:       header = 8'h22;
        2:       header = REPLY;
        3:       header = 8'h80 | (r & 8'h7f);
        4:       header = 8'h00;
        5:       header = 8'h7f;
        default: header = (r >> 8) & 8'h7f;
      endcase
      if (header == NODE)
        header = 8'h61;
      tx_frame[0] = header;
      for (int pos = 1; pos < 16; pos++)
        tx_frame[pos] = test_random();
      if (i % 5 == 0)
        tx_frame[1] = NODE;
      send_frame(1 + int'((r >> 16) % 16), (i % 3 == 0) ? 1 + int'((r >> 24) % 4) : 1, id);
    end
    wait_frame(id);

    // Illegal requests
    for (int i = 0; i < 12; i++) begin
      request(bad_op[i], bad_arg[i], 4, result);
      check(result == RESULT_BAD, $sformatf("request op %02x argument %02x answered %0d", bad_op[i], bad_arg[i], result));
    end
    poll();
    poll();

    // Frames that end before byte 3 run nothing, and a short STATUS gives a short reply
    for (int op = 0; op <= 9; op++) begin
      for (int length = 1; length <= ((op == OP_STATUS) ? 5 : 3); length++) begin
        fill_request(op, op == OP_TWIDDLE ? 0 : op % 8);
        send_frame(length, 1, id);
      end
    end
    wait_frame(id);
    core_wait(40);
    settle_and_poll();

    // Bytes past a request's length pass unchanged
    for (int length = 7; length <= 16; length += 9) begin
      fill_request(OP_STATUS, 0);
      send_frame(length, 1, id);
      wait_frame(id);
    end
    for (int tries = 0; tries < 100; tries++) begin
      request(OP_STORE, 0, 9, result);
      if (result == RESULT_OK)
        break;
    end
    check(result == RESULT_OK, "a long STORE request was never accepted");
    wait_idle();

    // STATUS and commands followed one idle cycle later by another frame
    for (int i = 0; i < 6; i++) begin
      fill_request(i < 3 ? OP_STATUS : 8'h0a, 0);
      send_frame(i < 3 ? 6 : 4, 1, id);
      tx_frame[0] = 8'h15 + i;
      for (int pos = 1; pos < 16; pos++)
        tx_frame[pos] = test_random();
      send_frame(3 + 2 * i, 1, id);
    end
    wait_frame(id);
    poll();

    // A second command while the first one crosses, then a command with the queue full
    fill_request(OP_NTT, 0);
    send_frame(4, 1, id);
    fill_request(OP_NTT, 1);
    send_frame(4, 1, id);
    wait_frame(id);
    check(frame_result[(id + FRAMES - 1) % FRAMES] == RESULT_OK, "NTT on an idle tile not accepted");
    check(frame_result[id] == RESULT_BUSY,
          $sformatf("command sent one idle cycle after an accepted one answered %0d, expected 2", frame_result[id]));
    command(OP_NTT, 1);
    ring_wait(16);
    request(OP_INTT, 2, 4, result);
    check(result == RESULT_BUSY, $sformatf("command with the queue full answered %0d, expected 2", result));
    ring_wait(20);

    // STATUS during a transform
    for (int i = 0; i < 3; i++) begin
      status(flags, queue, count);
      check(flags[0] == 1'b1, "STATUS not busy during a transform");
      ring_wait(10);
    end
    wait_idle();
    command(OP_STORE, 0);
    command(OP_STORE, 1);
    wait_idle();

    // STATUS during a slow load
    load_pace = 2;
    load_slot(2, KIND_POLY, 6);
    ring_wait(20);
    for (int i = 0; i < 3; i++) begin
      status(flags, queue, count);
      check(flags[0] == 1'b1, "STATUS not busy during a load");
      ring_wait(12);
    end
    wait_idle();
    load_pace = 0;

    // STATUS during a slow store
    store_pace = 4;
    command(OP_STORE, 2);
    ring_wait(20);
    for (int i = 0; i < 3; i++) begin
      status(flags, queue, count);
      check(flags[0] == 1'b1, "STATUS not busy during a store");
      ring_wait(12);
    end
    wait_idle();
    store_pace = 0;

    // Mixed traffic while a transform runs
    command(OP_INTT, 3);
    for (int i = 0; i < 12; i++) begin
      r = test_random();
      tx_frame[0] = (r & 1) ? 8'h33 : REPLY;
      for (int pos = 1; pos < 16; pos++)
        tx_frame[pos] = test_random();
      send_frame(2 + int'((r >> 4) % 12), 1, id);
      if (i % 3 == 0) begin
        fill_request(OP_STATUS, 0);
        send_frame(6, 1, id);
      end
    end
    wait_frame(id);
    command(OP_STORE, 3);
    wait_idle();
    settle_and_poll();
    poll();
  endtask

  // ---------------------------------------------------------------
  // Run: core reset
  // ---------------------------------------------------------------
  task automatic run_core_reset();
    int  id;
    int  op;
    int  arg;
    real byte3_time;
    real offset;
    int  cycles;
    int  result;

    load_twiddle();
    load_all_slots(0);
    wait_idle();

    // A reset of an idle tile after two transforms: nothing aborted, and the cycle count reads 0 during and after it
    command(OP_NTT, 0);
    command(OP_INTT, 0);
    wait_idle();
    settle_and_poll();
    fork
      pulse_core_reset(20 * RING_PERIOD);
    join_none
    ring_wait(10);
    poll();
    ring_wait(20);
    settle_and_poll();

    // A reset in each phase of the command crossing: nothing runs afterwards, and the abort is reported
    for (int i = 0; i < 32; i++) begin
      offset = -130.0 + 21.7 * i;
      case (i % 4)
        0: begin op = OP_NTT;   arg = 6; end
        1: begin op = OP_LOAD;  arg = 7; end
        2: begin op = OP_STORE; arg = 5; end
        default: begin op = OP_INTT; arg = 6; end
      endcase
      if (op == OP_LOAD) begin
        load_jobs.push_back('{kind: KIND_POLY, vector: i % 8, slot: 7, shares: SHARES_PLAIN});
      end
      send_timed_request(op, arg, 4, id, byte3_time);
      #(byte3_time + offset - $realtime);
      pulse_core_reset(RESET_MIN);
      wait_frame(id);
      ring_wait(10);
      poll();
      if (i % 3 == 0)
        poll();
      core_wait(60);
    end

    // The same with a transform running and a second command crossing
    for (int i = 0; i < 6; i++) begin
      command(OP_NTT, 6);
      send_timed_request(OP_INTT, 7, 4, id, byte3_time);
      #(byte3_time + 37.0 * i - $realtime);
      pulse_core_reset(RESET_MIN);
      ring_wait(10);
      poll();
      core_wait(40);
    end
    settle_and_poll();

    // Slots that no aborted command wrote keep their contents, and so do the twiddles
    for (int k = 0; k < 6; k++)
      command(OP_STORE, k);
    load_slot(6, KIND_POLY, 6);
    command(OP_NTT, 6);
    command(OP_STORE, 6);
    wait_idle();

    // Reset in mid-load with the load source reset alongside
    load_pace = 0;
    load_jobs.push_back('{kind: KIND_POLY, vector: 5, slot: 3, shares: SHARES_PLAIN});
    command(OP_LOAD, 3);
    cycles = 0;
    while (load_index < 17 && cycles < 2000) begin
      core_wait(1);
      cycles++;
    end
    check(load_index == 17, "LOAD never reached beat 17");
    pulse_core_reset(RESET_MIN);
    load_slot(3, KIND_POLY, 4);
    command(OP_STORE, 3);
    wait_idle();

    // Reset in mid-store with a beat held by back-pressure
    store_pace = 1;
    command(OP_STORE, 2);
    cycles = 0;
    while (!(store_index >= 20 && store_waiting) && cycles < 4000) begin
      core_wait(1);
      cycles++;
    end
    check(store_index >= 20, "STORE never reached beat 20");
    pulse_core_reset(RESET_MIN);
    store_pace = 0;
    command(OP_STORE, 2);
    wait_idle();
    settle_and_poll();

    // Reset in mid-transform, near its end and during its last write-back
    for (int i = 0; i < 3; i++) begin
      command(OP_NTT, 4);
      cycles = 0;
      while (head_rand_beats < (i == 0 ? 100 : 220) && head_is(OP_NTT) && cycles < 4000) begin
        core_wait(1);
        cycles++;
      end
      if (i == 2) begin
        while (head_is(OP_NTT) && cycles < 4000) begin
          core_wait(1);
          cycles++;
        end
        core_wait(3);
      end
      pulse_core_reset(RESET_MIN);
      command(OP_NTT, 1);
      command(OP_STORE, 1);
      command(OP_INTT, 1);
      load_slot(4, KIND_POLY, 4);
      command(OP_NTT, 4);
      command(OP_STORE, 4);
      wait_idle();
    end

    // Reset in mid LOAD_TWIDDLE leaves the twiddles undefined until they are loaded again
    load_jobs.push_back('{kind: KIND_TWIDDLE, vector: 0, slot: 0, shares: SHARES_PLAIN});
    command(OP_TWIDDLE, 0);
    cycles = 0;
    while (load_index < 100 && cycles < 4000) begin
      core_wait(1);
      cycles++;
    end
    pulse_core_reset(RESET_MIN);
    load_twiddle();
    command(OP_NTT, 0);
    command(OP_STORE, 0);
    wait_idle();

    // Access at the end of the reset: a load beat is offered and a LOAD is requested throughout it
    for (int i = 0; i < 3; i++) begin
      fork
        pulse_core_reset(RESET_MIN + 40.0 * i);
      join_none
      #20;
      load_slot(5, KIND_POLY, (i + 2) % 8);
      command(OP_STORE, 5);
      wait_idle();
    end

    // A long reset: STATUS reports it and commands are refused with 0x03
    fork
      pulse_core_reset(1200.0);
    join_none
    ring_wait(8);
    poll();
    request(OP_NTT, 0, 4, result);
    check(result == RESULT_RESET, $sformatf("command during a core reset answered %0d, expected 3", result));
    #1200;
    settle_and_poll();
    poll();

    // The ring's core reset flag rises at the second ring edge after the fall and clears at the fourth after the rise
    wait_idle();
    request_around_reset(OP_STORE, 0, 3, 0, id);
    wait_frame(id);
    check(frame_result[id] == RESULT_RESET,
          $sformatf("command decided at the second ring edge after the core reset fell answered %0d, expected 3",
                    frame_result[id]));
    ring_wait(12);
    request_around_reset(OP_STORE, 0, 0, 2, id);
    wait_frame(id);
    check(frame_result[id] == RESULT_RESET,
          $sformatf("command decided at the third ring edge after the core reset rose answered %0d, expected 3",
                    frame_result[id]));
    ring_wait(12);
    request_around_reset(OP_STORE, 0, 0, 3, id);
    wait_frame(id);
    check(frame_result[id] == RESULT_OK,
          $sformatf("command decided at the fourth ring edge after the core reset rose answered %0d, expected 1",
                    frame_result[id]));
    wait_idle();
    settle_and_poll();

    // The twiddles and untouched slots survived every reset
    for (int k = 0; k < 8; k++)
      command(OP_STORE, k);
    command(OP_INTT, 1);
    command(OP_STORE, 1);
    wait_idle();
    settle_and_poll();
  endtask

  // ---------------------------------------------------------------
  // Run: ring reset
  // ---------------------------------------------------------------
  task automatic run_ring_reset();
    int  id;
    int  result;
    real start;
    int  kind;

    load_twiddle();
    for (int k = 0; k < 4; k++)
      load_slot(k, KIND_POLY, k);
    wait_idle();

    // Ring reset in mid-traffic: the transforms go on and are reported after the release
    command(OP_NTT, 0);
    command(OP_INTT, 1);
    ring_wait(12);
    request(OP_NTT, 2, 4, result);
    check(result == RESULT_BUSY, $sformatf("command with the queue full answered %0d, expected 2", result));
    ring_wait(16);
    for (int i = 0; i < 6; i++) begin
      tx_frame[0] = 8'h40 + i;
      for (int pos = 1; pos < 16; pos++)
        tx_frame[pos] = test_random();
      send_frame(10, 1, id);
    end
    ring_wait(17);
    pulse_ring_reset(RESET_MIN);
    wait_frame(id);
    ring_wait(4);
    poll();
    wait_idle();
    settle_and_poll();
    command(OP_STORE, 0);
    command(OP_STORE, 1);
    wait_idle();

    // Release at every byte offset of a frame; offsets below zero release before the frame starts
    for (int offset = -4; offset < 12; offset++) begin
      kind = offset < 0 ? 1 + (offset & 1) : offset % 3;
      while (ring_tx.size() > 0)
        ring_wait(1);
      @(posedge ring_side_clk);
      start = $realtime;
      #1;
      send_idle(7);
      case (kind)
        0: begin
          for (int pos = 0; pos < 12; pos += 4) begin
            tx_frame[pos] = NODE;
            tx_frame[pos + 1] = OP_TWIDDLE;
            tx_frame[pos + 2] = 0;
            tx_frame[pos + 3] = 0;
          end
        end
        1: begin
          tx_frame[0] = 8'h15;
          for (int pos = 1; pos < 12; pos += 4) begin
            tx_frame[pos] = NODE;
            tx_frame[pos + 1] = OP_STORE;
            tx_frame[pos + 2] = pos % 8;
            tx_frame[pos + 3] = 0;
          end
        end
        default: begin
          tx_frame[0] = NODE;
          tx_frame[1] = OP_STATUS;
          for (int pos = 2; pos < 6; pos++)
            tx_frame[pos] = 0;
          for (int pos = 6; pos < 12; pos += 3) begin
            tx_frame[pos] = NODE;
            tx_frame[pos + 1] = OP_NTT;
            tx_frame[pos + 2] = 0;
          end
        end
      endcase
      send_frame(12, 6, id);
      #9;
      ring_rst_n = 1'b0;
      #(start + (8 + offset) * RING_PERIOD + 20.0 - $realtime);
      ring_rst_n = 1'b1;
      wait_frame(id);
      ring_wait(8);
      poll();
      core_wait(30);
    end
    settle_and_poll();

    // Ring reset during a slow load and during a slow store
    load_pace = 2;
    load_slot(2, KIND_POLY, 6);
    ring_wait(20);
    pulse_ring_reset(RESET_MIN);
    ring_wait(6);
    poll();
    wait_idle();
    load_pace = 0;
    store_pace = 4;
    command(OP_STORE, 2);
    ring_wait(20);
    pulse_ring_reset(RESET_MIN + 17.0);
    ring_wait(6);
    poll();
    wait_idle();
    store_pace = 0;

    // Ring reset in the middle of a STATUS reply
    for (int i = 0; i < 4; i++) begin
      send_timed_request(OP_STATUS, 0, 6, id, start);
      #(start - 30.0 + 40.0 * i - $realtime);
      pulse_ring_reset(RESET_MIN);
      wait_frame(id);
      ring_wait(6);
      poll();
    end

    // The tile still runs and answers
    command(OP_INTT, 2);
    command(OP_STORE, 2);
    command(OP_STORE, 3);
    wait_idle();
    settle_and_poll();
  endtask

  // ---------------------------------------------------------------
  // Run: both resets together
  // ---------------------------------------------------------------
  task automatic both_resets(input int order, input real gap);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_MIN);
    case (order)
      0: begin
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end
      1: begin
        ring_rst_n = 1'b1;
        #(gap);
        core_rst_n = 1'b1;
      end
      default: begin
        core_rst_n = 1'b1;
        #(gap);
        ring_rst_n = 1'b1;
      end
    endcase
  endtask

  task automatic run_resets_together();
    int  id;
    int  op;
    int  arg;
    real byte3_time;
    real offset;
    real gap [6] = '{0.0, 40.0, 200.0, 13.0, 40.0, 240.0};

    load_twiddle();
    for (int k = 0; k < 6; k++)
      load_slot(k, KIND_POLY, k);
    wait_idle();

    // Minimum length, released together, ring first and core first
    for (int i = 0; i < 6; i++) begin
      both_resets(i == 0 ? 0 : (i < 3 ? 1 : 2), gap[i]);
      ring_wait(10);
      poll();
      command(OP_STORE, i);
      wait_idle();
    end

    // Both resets at each cycle of a command crossing
    for (int i = 0; i < 24; i++) begin
      offset = -100.0 + 23.1 * i;
      case (i % 3)
        0: begin op = OP_NTT;   arg = 6; end
        1: begin op = OP_LOAD;  arg = 7; end
        default: begin op = OP_STORE; arg = 0; end
      endcase
      if (op == OP_LOAD)
        load_jobs.push_back('{kind: KIND_POLY, vector: i % 8, slot: 7, shares: SHARES_PLAIN});
      send_timed_request(op, arg, 4, id, byte3_time);
      #(byte3_time + offset - $realtime);
      both_resets(i % 3, 80.0);
      wait_frame(id);
      ring_wait(10);
      poll();
      core_wait(60);
    end
    settle_and_poll();

    // Untouched slots and the twiddles are intact
    for (int k = 0; k < 6; k++)
      command(OP_STORE, k);
    load_slot(7, KIND_POLY, 7);
    command(OP_NTT, 7);
    command(OP_STORE, 7);
    wait_idle();
    settle_and_poll();
  endtask

  // ---------------------------------------------------------------
  // Run: load shares of q and above
  // ---------------------------------------------------------------
  task automatic run_load_range();
    longint checked;

    load_twiddle();
    for (int k = 0; k < 8; k++) begin
      load_slot(k, KIND_POLY, k, SHARES_HIGH);
      command(OP_STORE, k);
    end
    for (int k = 0; k < 8; k++) begin
      command(OP_NTT, k);
      command(OP_STORE, k);
    end
    wait_idle();
    for (int k = 0; k < 8; k++) begin
      load_slot(k, k % 2 ? KIND_NTT : KIND_POLY, 7 - k, SHARES_SWEEP);
      command(OP_STORE, k);
      command(k % 2 ? OP_INTT : OP_NTT, k);
      command(OP_STORE, k);
    end
    wait_idle();

    // Share 1 of q + 7 on lane 0, with share 0 just below q where the coefficient is below 7
    checked = exact_checks;
    load_slot(0, KIND_POLY, 0, SHARES_SEVEN);
    command(OP_STORE, 0);
    load_slot(1, KIND_POLY, 1, SHARES_SEVEN);
    command(OP_STORE, 1);
    load_slot(2, KIND_NTT, 1, SHARES_SEVEN);
    command(OP_STORE, 2);
    command(OP_INTT, 2);
    command(OP_STORE, 2);
    load_slot(3, KIND_POLY, 5, SHARES_SEVEN);
    command(OP_STORE, 3);
    wait_idle();
    check(exact_checks - checked == 5 * 64,
          $sformatf("%0d store beats of q + 7 loads checked share by share, expected %0d", exact_checks - checked, 5 * 64));
    settle_and_poll();
    poll();
  endtask

  // ---------------------------------------------------------------
  // Bank write check
  // ---------------------------------------------------------------
  // A core reset can cut a pass of bank writes, so every release of it starts the check afresh.
  always @(posedge core_rst_n) begin
    if (checking) begin
      bank_write_check::core_releases++;
      bank_write_check::armed = 1'b1;
    end
  end

  function automatic void bank_write_summary();
    $display("%s: %0d bank writes checked, %0d double or unknown writes, %0d passes of writes left open",
             test_name, bank_write_check::writes, bank_write_check::failures, bank_write_check::open_passes);
`ifdef BANK_WRITE_CHECK
    check(bank_write_check::writes > 0, "the bank write check saw no write");
`else
    $display("%s: bank write check not run, tb/bank_write_check.sv not built in", test_name);
`endif
    check(bank_write_check::failures == 0,
          $sformatf("%0d bank writes repeated a word within a pass or were unknown", bank_write_check::failures));
    check(bank_write_check::open_passes == 0,
          $sformatf("%0d slots of a bank left with a pass of writes unfinished", bank_write_check::open_passes));
  endfunction

  // ---------------------------------------------------------------
  // End of a run
  // ---------------------------------------------------------------
  // A passing run stops its clocks and ends when no event is left, so that BENCH PASS is its last line.
  task automatic finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    check(store_checks > 0, "no store beat was checked");
    bank_write_summary();
    $display("%s: %0d checks, %0d coefficients, %0d transforms, %0d loads, %0d stores, %0d randomness beats",
             test_name, checks, store_checks, transforms_finished, loads_finished, stores_finished, rand_beats_total);
    $display("%s: sticky flags expected clear %0d, set %0d, either %0d times; %0d settled STATUS replies",
             test_name, flag_checks[0], flag_checks[1], flag_checks[2], stable_replies);
    $display("%s: %0d core resets of an idle tile, %0d STATUS counts read after a reset and before a transform",
             test_name, quiet_resets, zero_replies);
    $display("%s: %0d store beats checked share by share, %0d transforms followed share by share",
             test_name, exact_checks, share_transforms);
    $display("%s: randomness port held up to %0d beats ahead, %0d beats taken by stores",
             test_name, rand_depth, store_rand_beats);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("%s failed with %0d errors", test_name, errors);
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_test = rng_test ^ (64'(seed) << 1);
    rng_load = rng_load ^ (64'(seed) << 3);
    rng_rand = rng_rand ^ (64'(seed) << 5);
    rng_store = rng_store ^ (64'(seed) << 7);
    rng_ring = rng_ring ^ (64'(seed) << 9);
    case (test_name)
      "workload":        time_limit = 400000.0;
      "core_reset":      time_limit = 500000.0;
      "ring_reset":      time_limit = 300000.0;
      "resets_together": time_limit = 300000.0;
      default:           time_limit = 300000.0;
    endcase
    time_limit *= TIME_SCALE;
    read_vectors();
    $display("bench %s, seed %0d, core period %0.3f ns, %0d butterflies", test_name, seed, core_period, NUM_BUTTERFLIES);

    bring_up();
    case (test_name)
      "transform":       run_transform();
      "workload":        run_workload();
      "stalls":          run_stalls();
      "ring":            run_ring();
      "core_reset":      run_core_reset();
      "ring_reset":      run_ring_reset();
      "resets_together": run_resets_together();
      "load_range":      run_load_range();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    core_wait(50);
    finish_bench();
  end

  // Watchdog
  initial begin
    #1;
    while (!finished && $realtime < time_limit)
      #1000;
    if (!finished) begin
      fail($sformatf("watchdog: run not finished after %0.0f ns", time_limit));
      finish_bench();
    end
  end

endmodule
