// ---------------------------------------------------------------
// tb_fault_tile.sv : behavioural stand-in tile with planted faults
// ---------------------------------------------------------------

`ifdef IRSINA_NTT_B2
module irsina_ntt_b2 (
`else
module irsina_ntt (
`endif
  input  wire          core_clk,
  input  wire          core_rst_n,
  input  wire          load_valid,
  output logic         load_ready,
  input  wire  [95:0]  load_data,
  output logic         store_valid,
  input  wire          store_ready,
  output logic [95:0]  store_data,
  input  wire          rand_valid,
  output logic         rand_ready,
  input  wire  [255:0] rand_data,
  input  wire          ring_clk,
  input  wire          ring_rst_n,
  input  wire          ring_in_valid,
  input  wire  [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  wire          test_mode,
  input  wire          scan_en,
  input  wire  [15:0]  scan_in,
  output wire  [15:0]  scan_out
);

  // ---------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------
  localparam int Q           = 3329;
  localparam int NODE        = 8'h21;
  localparam int OP_LOAD     = 1;
  localparam int OP_TWIDDLE  = 2;
  localparam int OP_NTT      = 3;
  localparam int OP_INTT     = 4;
  localparam int OP_STORE    = 5;
  localparam int OP_STATUS   = 6;
  localparam int LAYERS      = 7;
  localparam int GROUPS      = 32;
  localparam int LATENCY     = 9;
  localparam int STORE_STEPS = 78;
  localparam int STORE_BEATS = 64;

`ifdef IRSINA_NTT_B2
  localparam int GROUP_CYCLES = 2;
`else
  localparam int GROUP_CYCLES = 1;
`endif

  // Extra cycles before a transform's first group, enough to pass the
  // start-to-start bound at either size
  localparam int SLOW_START_CYCLES = GROUP_CYCLES == 1 ? 20 : 100;

  assign scan_out = '0;

  // ---------------------------------------------------------------
  // Planted faults
  // ---------------------------------------------------------------
  // +fault=NAME plants one fault; no plusarg gives the clean tile.
  bit queue_kept;
  bit abort_unreported;
  bit ring_idle;
  bit status_refused;
  bit sticky_kept;
  bit store_overwrite;
  bit load_unreduced;
  bit queue_third;
  bit slow_start;
  bit load_extra_beat;
  bit twiddle_lost;
  bit count_kept;
  bit reset_busy_result;
  bit idle_abort;
  bit count_sixteen;
  bit store_beat_reused;
  bit unrefreshed_outputs;
  bit short_barrier;

  initial begin
    string fault;
    fault = "";
    void'($value$plusargs("fault=%s", fault));
    case (fault)
      "":                  ;
      "queue_kept":          queue_kept          = 1'b1;
      "abort_unreported":    abort_unreported    = 1'b1;
      "ring_idle":           ring_idle           = 1'b1;
      "status_refused":      status_refused      = 1'b1;
      "sticky_kept":         sticky_kept         = 1'b1;
      "store_overwrite":     store_overwrite     = 1'b1;
      "load_unreduced":      load_unreduced      = 1'b1;
      "queue_third":         queue_third         = 1'b1;
      "slow_start":          slow_start          = 1'b1;
      "load_extra_beat":     load_extra_beat     = 1'b1;
      "twiddle_lost":        twiddle_lost        = 1'b1;
      "count_kept":          count_kept          = 1'b1;
      "reset_busy_result":   reset_busy_result   = 1'b1;
      "idle_abort":          idle_abort          = 1'b1;
      "count_sixteen":       count_sixteen       = 1'b1;
      "store_beat_reused":   store_beat_reused   = 1'b1;
      "unrefreshed_outputs": unrefreshed_outputs = 1'b1;
      "short_barrier":       short_barrier       = 1'b1;
      default:             $fatal(1, "stand-in tile: no planted fault named %s", fault);
    endcase
  end

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------
  wire ring_domain_clk = test_mode ? core_clk : ring_clk;

  logic core_catch;
  logic core_release;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_catch   <= 1'b0;
      core_release <= 1'b0;
    end else begin
      core_catch   <= 1'b1;
      core_release <= core_catch;
    end
  end

  logic ring_catch;
  logic ring_release;

  always @(posedge ring_domain_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_catch   <= 1'b0;
      ring_release <= 1'b0;
    end else begin
      ring_catch   <= 1'b1;
      ring_release <= ring_catch;
    end
  end

  wire ring_reset_n = test_mode ? ring_rst_n : ring_release;

  // Core reset flag of the ring: caught asynchronously, then two plain flops
  logic flag_catch;
  logic flag_release;
  logic flag_first;
  logic flag_second;

  always @(posedge ring_domain_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flag_catch   <= 1'b0;
      flag_release <= 1'b0;
    end else begin
      flag_catch   <= 1'b1;
      flag_release <= flag_catch;
    end
  end

  always @(posedge ring_domain_clk) begin
    flag_first  <= flag_release;
    flag_second <= flag_first;
  end

  wire core_in_reset = test_mode ? !core_rst_n : !flag_second;

  // ---------------------------------------------------------------
  // Signals between the domains
  // ---------------------------------------------------------------
  logic        request;
  logic [2:0]  request_opcode;
  logic [2:0]  request_slot;
  logic        request_tag;
  logic        acknowledge;
  logic        acknowledge_tag;
  logic [1:0]  count_gray;
  logic [15:0] cycles_held;

  // ---------------------------------------------------------------
  // Ring domain: copies of the core's state
  // ---------------------------------------------------------------
  logic [1:0]  acknowledge_sync;
  logic [1:0]  acknowledge_tag_sync;
  logic [1:0]  count_first;
  logic [1:0]  count_seen;
  logic [15:0] cycles_first;
  logic [15:0] cycles_seen;
  logic [15:0] cycle_count;
  wire         count_hold;

  wire [1:0] queue_count = {count_seen[1], count_seen[0] & ~count_seen[1]};

  // The acknowledge copy leaves reset high, so the crossing rests only after a real low.
  always @(posedge ring_domain_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      acknowledge_sync     <= 2'b11;
      acknowledge_tag_sync <= 2'b00;
      count_first          <= 2'b00;
      count_seen           <= 2'b00;
      cycles_first         <= '0;
      cycles_seen          <= '0;
      cycle_count          <= '0;
    end else begin
      acknowledge_sync     <= {acknowledge_sync[0], acknowledge};
      acknowledge_tag_sync <= {acknowledge_tag_sync[0], acknowledge_tag};
      count_first          <= count_gray;
      count_seen           <= count_first;
      cycles_first         <= cycles_held;
      cycles_seen          <= cycles_first;
      if (core_in_reset)
        cycle_count <= '0;
      else if (!count_hold)
        cycle_count <= cycles_seen;
    end
  end

  // ---------------------------------------------------------------
  // Ring domain: command crossing
  // ---------------------------------------------------------------
  localparam int CROSS_IDLE    = 0;
  localparam int CROSS_PREPARE = 1;
  localparam int CROSS_REQUEST = 2;
  localparam int CROSS_RELEASE = 3;

  int  cross_state;
  wire launch;
  wire [2:0] launch_opcode;
  wire [2:0] launch_slot;

  wire acknowledge_seen     = acknowledge_sync[1];
  wire acknowledged         = acknowledge_seen && acknowledge_tag_sync[1] == request_tag;
  wire crossing_rest        = cross_state == CROSS_IDLE;
  wire crossing_outstanding = cross_state == CROSS_PREPARE || cross_state == CROSS_REQUEST;

  always @(posedge ring_domain_clk) begin
    if (launch) begin
      request_opcode <= launch_opcode;
      request_slot   <= launch_slot;
    end
  end

  always @(posedge ring_domain_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      cross_state <= CROSS_RELEASE;
      request     <= 1'b0;
      request_tag <= 1'b0;
    end else begin
      case (cross_state)
        CROSS_IDLE: begin
          if (launch) begin
            cross_state <= CROSS_PREPARE;
            request_tag <= ~request_tag;
          end
        end
        CROSS_PREPARE: begin
          if (core_in_reset) begin
            cross_state <= CROSS_RELEASE;
          end else begin
            cross_state <= CROSS_REQUEST;
            request     <= 1'b1;
          end
        end
        CROSS_REQUEST: begin
          if (core_in_reset || acknowledged) begin
            cross_state <= CROSS_RELEASE;
            request     <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_seen)
            cross_state <= CROSS_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------
  // Ring domain: node
  // ---------------------------------------------------------------
  logic       armed;
  logic       stage_valid;
  logic [7:0] stage_data;
  logic [2:0] stage_position;
  logic       own_frame;
  logic [2:0] opcode;
  logic       opcode_known;
  logic [2:0] slot;
  logic       slot_small;
  logic       busy_previous;
  logic       refused;
  logic       aborted;
  logic       bad;

  wire header_own      = stage_data == NODE;
  wire status_request  = opcode_known && opcode == OP_STATUS;
  wire command_request = opcode_known && opcode != OP_STATUS;
  wire command_legal   = command_request && slot_small && (opcode != OP_TWIDDLE || slot == 3'd0);
  wire queue_full      = queue_count[1] && !queue_third;
  wire decide          = stage_valid && own_frame && stage_position == 3'd3 && !status_request;
  wire refuse_bad      = decide && !command_legal;
  wire refuse_reset    = decide && command_legal && core_in_reset;
  wire refuse_busy     = decide && command_legal && !core_in_reset && (!crossing_rest || queue_full);
  wire abort_seen      = core_in_reset && (busy_previous || crossing_outstanding || idle_abort);
  wire status_flags    = stage_valid && own_frame && stage_position == 3'd2 && status_request;
  wire status_clear    = status_flags && !sticky_kept;

  assign launch        = decide && command_legal && !core_in_reset && crossing_rest && !queue_full;
  assign launch_opcode = opcode;
  assign launch_slot   = slot;
  assign count_hold    = stage_valid && own_frame && stage_position == 3'd4 && status_request;

  wire [7:0] result = refuse_bad   ? 8'h04 :
                      refuse_reset ? (reset_busy_result ? 8'h02 : 8'h03) :
                      refuse_busy  ? 8'h02 :
                                     8'h01;
  wire [7:0] flags  = {2'b00, core_in_reset, bad, aborted, refused, queue_count[1], queue_count != 2'd0};

  wire [7:0] reply = stage_position == 3'd0 ? (header_own ? NODE | 8'h80 : stage_data) :
                     !own_frame             ? stage_data :
                     stage_position == 3'd1 ? stage_data :
                     stage_position == 3'd2 ? (status_request ? flags : stage_data) :
                     stage_position == 3'd3 ? (status_request ? {6'd0, queue_count} : result) :
                     stage_position == 3'd4 ? (status_request ? cycle_count[15:8] : stage_data) :
                     stage_position == 3'd5 ? (status_request ? cycle_count[7:0] : stage_data) :
                                              stage_data;

  // After a ring reset nothing is parsed until an idle cycle is seen.
  always @(posedge ring_domain_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      armed          <= ring_idle;
      stage_valid    <= 1'b0;
      stage_data     <= '0;
      stage_position <= '0;
      own_frame      <= 1'b0;
      opcode         <= '0;
      opcode_known   <= 1'b0;
      slot           <= '0;
      slot_small     <= 1'b0;
      busy_previous  <= 1'b0;
      refused        <= 1'b0;
      aborted        <= 1'b0;
      bad            <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      // Input stage
      if (!ring_in_valid)
        armed <= 1'b1;
      stage_valid <= ring_in_valid && armed;
      if (ring_in_valid)
        stage_data <= ring_in_data;
      if (ring_in_valid && armed)
        stage_position <= !stage_valid ? 3'd0 : (stage_position == 3'd7 ? 3'd7 : stage_position + 3'd1);

      // Request fields
      if (stage_valid) begin
        case (stage_position)
          3'd0: own_frame <= header_own;
          3'd1: begin
            opcode       <= stage_data[2:0];
            opcode_known <= stage_data[7:3] == 5'd0 && stage_data[2:0] != 3'd0 && stage_data[2:0] != 3'd7;
          end
          3'd2: begin
            slot       <= stage_data[2:0];
            slot_small <= stage_data[7:3] == 5'd0;
          end
          default: ;
        endcase
      end

      // Sticky flags
      busy_previous <= queue_count != 2'd0;
      refused       <= refuse_busy || refuse_reset || (refused && !status_clear)
                       || (status_refused && status_flags && queue_count != 2'd0);
      aborted       <= ((refuse_reset || abort_seen) && !abort_unreported) || (aborted && !status_clear);
      bad           <= refuse_bad || (bad && !status_clear);

      // Output stage
      ring_out_valid <= stage_valid;
      ring_out_data  <= reply;
    end
  end

  // ---------------------------------------------------------------
  // Core domain
  // ---------------------------------------------------------------
  logic [11:0] coefficient_share [2][8][256];
  logic [31:0] twiddle_word [256];

  // Randomness buffer
  logic [255:0] rand_entry [2];
  int           rand_held;

  // Crossing and queue
  logic [1:0] request_sync;
  logic [6:0] command_first;
  logic [6:0] command_second;
  bit         request_armed;
  bit         running;
  bit         queued;
  int         queued_opcode;
  int         queued_slot;
  bit         start;
  int         start_opcode;
  int         start_slot;
  bit         done;

  // Command in progress
  int           engine_opcode;
  int           engine_slot;
  int           load_beats;
  int           load_total;
  bit           inverse;
  int           layer;
  int           group_count;
  int           group_last;
  int           barrier;
  bit           second_pending;
  bit           issued_all;
  longint       cycle;
  longint       first_issue_cycle;
  longint       capture_cycle;
  int           store_step;
  int           store_sent;
  logic [255:0] store_fresh [STORE_STEPS];
  logic [95:0]  store_entry [2];
  int           store_held;

  // DOM converter lane: carry chains of x0 + x1 and x0 + x1 + 767, then the select of the reduced sum
  function automatic logic [23:0] convert(logic [11:0] x0, logic [11:0] x1, logic [13:0][48:0] fresh);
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
    logic        random;

    mask = fresh[0][11:0];
    remasked = x0 ^ mask;
    biased = x1 + 12'd767;
    sum_carry0 = '0;
    sum_carry1 = '0;
    diff_carry0 = '0;
    diff_carry1 = '0;
    for (int i = 0; i < 12; i++) begin
      if (i < 11) begin
        random = fresh[i + 1][12 + i];
        sum_carry0[i + 1] = (remasked[i] & sum_carry0[i]) ^ (remasked[i] & (x1[i] ^ sum_carry1[i])) ^ random;
        sum_carry1[i + 1] = ((mask[i] ^ x1[i]) & (x1[i] ^ sum_carry1[i])) ^ x1[i]
                            ^ ((mask[i] ^ x1[i]) & sum_carry0[i]) ^ random;
      end
      random = i < 11 ? fresh[i + 1][23 + i] : fresh[12][34];
      diff_carry0[i + 1] = (remasked[i] & diff_carry0[i]) ^ (remasked[i] & (biased[i] ^ diff_carry1[i])) ^ random;
      diff_carry1[i + 1] = ((mask[i] ^ biased[i]) & (biased[i] ^ diff_carry1[i])) ^ biased[i]
                           ^ ((mask[i] ^ biased[i]) & diff_carry0[i]) ^ random;
    end

    sum0 = remasked ^ sum_carry0[11:0];
    sum1 = mask ^ x1 ^ sum_carry1[11:0];
    toggle0 = sum_carry0[11:0] ^ diff_carry0[11:0];
    toggle1 = x1 ^ biased ^ sum_carry1[11:0] ^ diff_carry1[11:0];
    out0[0] = sum0[0] ^ diff_carry0[12];
    out1[0] = sum1[0] ^ diff_carry1[12];
    for (int j = 1; j < 12; j++) begin
      random = fresh[13][34 + j];
      out0[j] = (diff_carry0[12] & toggle0[j]) ^ sum0[j] ^ (diff_carry0[12] & toggle1[j]) ^ random;
      out1[j] = (diff_carry1[12] & toggle1[j]) ^ sum1[j] ^ (diff_carry1[12] & toggle0[j]) ^ random;
    end
    return {out1, out0};
  endfunction

  function automatic int reduce_share(logic [11:0] share);
    return share >= Q && !load_unreduced ? int'(share) - Q : int'(share);
  endfunction

  function automatic int half_mod(int x);
    return x % 2 == 0 ? x / 2 : (x + Q) / 2;
  endfunction

  // One group of a layer: two word pairs, four butterflies on each share, each output refreshed with its mask
  function automatic void transform_group(logic [255:0] beat);
    int partner;
    int neighbour;
    int group;
    int base;
    int position;
    int word_a;
    int word_b;
    int address;
    int twiddle;
    int butterfly;
    int mask [2];
    int coefficient_a;
    int coefficient_b;
    int a;
    int b;
    int product;
    int first;
    int second;

    partner = inverse ? layer : LAYERS - 1 - layer;
    neighbour = partner == LAYERS - 1 ? partner - 1 : partner + 1;
    group = group_count == 0 ? int'(beat[196:192]) : (group_last + 1) % GROUPS;
    base = 0;
    position = 0;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      if (bit_index != partner && bit_index != neighbour) begin
        base |= ((group >> position) & 1) << bit_index;
        position++;
      end
    end

    for (int pair = 0; pair < 2; pair++) begin
      word_a = base | (pair << neighbour);
      word_b = word_a | (1 << partner);
      if (inverse)
        address = 128 + (128 >> partner) - 1 - (word_a >> (partner + 1));
      else
        address = (64 >> partner) + (word_a >> (partner + 1));
      twiddle = int'(twiddle_word[address][11:0]);
      for (int half = 0; half < 2; half++) begin
        butterfly = 2 * pair + half;
        for (int output_index = 0; output_index < 2; output_index++)
          mask[output_index] = unrefreshed_outputs ? 0 : int'({8'd0, beat[48 * butterfly + 24 * output_index +: 24]}) % Q;
        coefficient_a = 2 * word_a + half;
        coefficient_b = 2 * word_b + half;
        for (int share = 0; share < 2; share++) begin
          a = int'(coefficient_share[share][engine_slot][coefficient_a]);
          b = int'(coefficient_share[share][engine_slot][coefficient_b]);
          if (inverse) begin
            first = half_mod((a + b) % Q);
            second = twiddle * ((b - a + Q) % Q) % Q;
          end else begin
            product = twiddle * b % Q;
            first = (a + product) % Q;
            second = (a - product + Q) % Q;
          end
          if (share == 0) begin
            first = (first + mask[0]) % Q;
            second = (second + mask[1]) % Q;
          end else begin
            first = (first - mask[0] + Q) % Q;
            second = (second - mask[1] + Q) % Q;
          end
          coefficient_share[share][engine_slot][coefficient_a] = 12'(first);
          coefficient_share[share][engine_slot][coefficient_b] = 12'(second);
        end
      end
    end

    group_last = group;
    group_count++;
    if (group_count == GROUPS) begin
      group_count = 0;
      layer++;
      barrier = short_barrier ? LATENCY - 2 : LATENCY - 1;
      if (layer == LAYERS) begin
        issued_all = 1'b1;
        capture_cycle = cycle + LATENCY;
      end
    end
  endfunction

  // Store beat of converter step: its data at step - 14 and the fresh bits of the 14 steps up to this one
  function automatic logic [95:0] store_beat(int step);
    logic [13:0][48:0] fresh;
    logic [95:0]       beat;
    int                index;
    index = step - 14;
    for (int lane = 0; lane < 4; lane++) begin
      for (int e = 0; e < 14; e++)
        fresh[e] = store_fresh[index + e][49 * lane +: 49];
      beat[24 * lane +: 24] = convert(coefficient_share[0][engine_slot][4 * index + lane],
                                      coefficient_share[1][engine_slot][4 * index + lane], fresh);
    end
    return beat;
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    bit           start_seen;
    bit           done_seen;
    int           start_opcode_seen;
    int           start_slot_seen;
    bit           request_seen;
    bit           take;
    bit           finish;
    int           opcode_seen;
    int           slot_seen;
    bit           pop;
    bit           rand_taken;
    logic [255:0] head;

    if (!core_rst_n || !core_release) begin
      // Reset
      acknowledge     <= 1'b0;
      acknowledge_tag <= 1'b0;
      count_gray      <= 2'b00;
      load_ready      <= 1'b0;
      rand_ready      <= 1'b0;
      store_valid     <= 1'b0;
      store_data      <= '0;
      if (count_sixteen)
        cycles_held <= 16'd16;
      else if (!count_kept)
        cycles_held <= '0;
      if (twiddle_lost)
        foreach (twiddle_word[i])
          twiddle_word[i] = '0;
      request_sync = 2'b11;
      command_first = '0;
      command_second = '0;
      request_armed = 1'b0;
      if (!queue_kept) begin
        running = 1'b0;
        queued = 1'b0;
      end
      start = 1'b0;
      done = 1'b0;
      engine_opcode = 0;
      rand_held = 0;
      store_held = 0;
      cycle = 0;
    end else begin
      cycle++;
      start_seen = start;
      start_opcode_seen = start_opcode;
      start_slot_seen = start_slot;
      done_seen = done;
      start = 1'b0;
      done = 1'b0;

      // Crossing: a request is taken only once it has been seen low since the reset
      request_seen = request_sync[1];
      opcode_seen = int'(command_second[2:0]);
      slot_seen = int'(command_second[5:3]);
      take = request_seen && request_armed && !acknowledge && !queued;
      if (take) begin
        acknowledge <= 1'b1;
        acknowledge_tag <= command_second[6];
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
      if (!request_seen)
        request_armed = 1'b1;
      request_sync = {request_sync[0], request};
      command_second = command_first;
      command_first = {request_tag, request_slot, request_opcode};

      // Running and queued command
      finish = done_seen && running;
      if (finish && queued) begin
        queued = 1'b0;
        start = 1'b1;
        start_opcode = queued_opcode;
        start_slot = queued_slot;
      end else if (take && (finish || !running)) begin
        running = 1'b1;
        start = 1'b1;
        start_opcode = opcode_seen;
        start_slot = slot_seen;
      end else if (take) begin
        queued = 1'b1;
        queued_opcode = opcode_seen;
        queued_slot = slot_seen;
      end else if (finish) begin
        running = 1'b0;
      end
      count_gray <= {queued, running};

      // Command in progress, with the randomness buffer as it was before this edge
      pop = 1'b0;
      head = rand_entry[0];
      if (start_seen) begin
        engine_opcode = start_opcode_seen;
        engine_slot = start_slot_seen;
        load_beats = 0;
        load_total = (start_opcode_seen == OP_TWIDDLE ? 256 : 64) + (load_extra_beat ? 1 : 0);
        inverse = start_opcode_seen == OP_INTT;
        layer = 0;
        group_count = 0;
        barrier = slow_start ? SLOW_START_CYCLES : 0;
        second_pending = 1'b0;
        issued_all = 1'b0;
        store_step = 0;
        store_sent = 0;
        store_held = 0;
      end else begin
        case (engine_opcode)
          OP_LOAD, OP_TWIDDLE: begin
            if (load_valid && load_ready) begin
              if (engine_opcode == OP_TWIDDLE) begin
                twiddle_word[load_beats] = load_data[31:0];
              end else begin
                for (int lane = 0; lane < 4; lane++)
                  for (int share = 0; share < 2; share++)
                    coefficient_share[share][engine_slot][4 * load_beats + lane]
                      = 12'(reduce_share(load_data[24 * lane + 12 * share +: 12]));
              end
              load_beats++;
              if (load_beats == load_total) begin
                engine_opcode = 0;
                done = 1'b1;
              end
            end
          end

          OP_NTT, OP_INTT: begin
            if (second_pending) begin
              second_pending = 1'b0;
              pop = 1'b1;
              transform_group(head);
            end else if (!issued_all && barrier == 0 && rand_held > 0) begin
              if (layer == 0 && group_count == 0)
                first_issue_cycle = cycle;
              if (GROUP_CYCLES == 2) begin
                second_pending = 1'b1;
              end else begin
                pop = 1'b1;
                transform_group(head);
              end
            end else if (barrier > 0) begin
              barrier--;
            end
            if (issued_all && cycle == capture_cycle) begin
              cycles_held <= 16'(capture_cycle - first_issue_cycle);
              engine_opcode = 0;
              done = 1'b1;
            end
          end

          OP_STORE: begin
            if (store_valid && store_ready) begin
              store_entry[0] = store_entry[1];
              store_held--;
              store_sent++;
            end
            if (store_step < STORE_STEPS && rand_held > 0 && (store_step < 14 || store_held < 2 || store_overwrite)) begin
              pop = 1'b1;
              store_fresh[store_step] = store_beat_reused && store_step == 20 ? store_fresh[19] : head;
              if (store_step >= 14) begin
                if (store_held == 2)
                  store_held = 1;
                store_entry[store_held] = store_beat(store_step);
                store_held++;
              end
              store_step++;
            end
            if (store_sent == STORE_BEATS) begin
              engine_opcode = 0;
              done = 1'b1;
            end
          end

          default: ;
        endcase
      end

      // Randomness buffer: ready counts the cycle as a transfer
      rand_taken = rand_valid && rand_ready;
      if (pop) begin
        rand_entry[0] = rand_entry[1];
        rand_held--;
      end
      if (rand_taken) begin
        rand_entry[rand_held] = rand_data;
        rand_held++;
      end
      rand_ready <= rand_held - (rand_taken ? 1 : 0) + (rand_ready ? 1 : 0) < 2;

      load_ready  <= (engine_opcode == OP_LOAD || engine_opcode == OP_TWIDDLE) && load_beats < load_total;
      store_valid <= engine_opcode == OP_STORE && store_held > 0;
      store_data  <= store_entry[0];
    end
  end

endmodule
