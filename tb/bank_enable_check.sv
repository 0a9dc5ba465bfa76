`timescale 1ns/1ps
// ---------------------------------------------------------------
// bank_enable_check.sv : bank enables a cycle at two butterflies
// ---------------------------------------------------------------

// Built beside tb/irsina_ntt_tb.sv at size 2 by tb/run_bench.sh, and armed
// with the bank write check at the first core reset release.

module bank_enable_count (
  input wire            clk,
  input wire            core_rst_n,
  input wire [7:0]      read_select_n,
  input wire [7:0]      write_select_n,
  input wire [7:0][7:0] read_address,
  input wire [7:0][7:0] write_address,
  input wire [1:0]      twiddle_read_select_n,
  input wire [1:0]      twiddle_write_select_n
);

  // A pair's banks take its read at edge 1 of its pipeline and its write at
  // edge 9, eight edges later.
  localparam int WRITE_EDGES      = 8;
  localparam int TRANSFORM_ISSUES = 7 * 64;
  localparam int HISTORY          = 16;

  // ---------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------
  int failures = 0;

  function automatic void report(string reason);
    failures++;
    if (failures <= 20) begin
      $display("BENCH FAIL bank enables at %0.3f ns: %s", $realtime, reason);
      $error("bank enable check: %s", reason);
    end
  endfunction

  // Word of a bank and address: w[6:2] is the address, and the bank bits are
  // the parities of w[1], w[3], w[5] and of w[0], w[2], w[4], w[6].
  function automatic logic [9:0] word_at(int bank, logic [7:0] address);
    logic [6:0] word;
    word[6:2] = address[4:0];
    word[1] = bank[1] ^ word[3] ^ word[5];
    word[0] = bank[0] ^ word[2] ^ word[4] ^ word[6];
    return {address[7:5], word};
  endfunction

  // The two words, with their slot, of the two banks enabled in a share
  function automatic void enabled_words(logic [3:0] mask, logic [3:0][7:0] address, output logic [9:0] words [2]);
    int found;
    found = 0;
    for (int bank = 0; bank < 4; bank++) begin
      if (mask[bank] && found < 2) begin
        words[found] = word_at(bank, address[bank]);
        found++;
      end
    end
  endfunction

  function automatic bit same_addresses(logic [3:0] mask, logic [31:0] first, logic [31:0] second);
    for (int bank = 0; bank < 4; bank++)
      if (mask[bank] && first[8 * bank +: 8] != second[8 * bank +: 8])
        return 1'b0;
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------
  // Edges seen, with the core reset
  // ---------------------------------------------------------------
  longint edge_count = 0;
  longint reset_edge = -100;
  bit     reset_fell = 1'b0;

  bit          issue_history   [HISTORY];
  logic [3:0]  read_history    [HISTORY];
  logic [31:0] address_history [HISTORY];

  always @(negedge core_rst_n)
    reset_fell = 1'b1;

  // ---------------------------------------------------------------
  // Counts of the current transform
  // ---------------------------------------------------------------
  int         transform_issues     = 0;
  int         transform_reads      = 0;
  int         transform_writebacks = 0;
  int         transform_writes     = 0;
  longint     transform_end_edge   = -1;
  bit         second_pair          = 1'b0;
  logic [9:0] first_pair [2];
  int         transforms_checked   = 0;

  function automatic void forget_transform();
    transform_issues = 0;
    transform_reads = 0;
    transform_writebacks = 0;
    transform_writes = 0;
    transform_end_edge = -1;
    second_pair = 1'b0;
  endfunction

  // The chip selects are sampled at the rising edge, as the macros take them.
  always @(posedge clk) begin
    logic [3:0]  read_mask [2];
    logic [3:0]  write_mask [2];
    logic [9:0]  read_words [2];
    logic [9:0]  write_words [2];
    logic [9:0]  difference;
    bit          issue;
    bit          reset_near;
    int          reads;
    int          writes;
    int          partner;
    int          neighbour;
    int          past;

    edge_count++;
    if (!core_rst_n || reset_fell) begin
      reset_edge = edge_count;
      reset_fell = 1'b0;
      forget_transform();
    end
    reset_near = edge_count - reset_edge <= WRITE_EDGES + 2;

    for (int share = 0; share < 2; share++) begin
      read_mask[share] = ~read_select_n[4 * share +: 4];
      write_mask[share] = ~write_select_n[4 * share +: 4];
    end
    reads = $countones(read_mask[0]);
    writes = $countones(write_mask[0]);
    issue = !twiddle_read_select_n[0];

    if (bank_write_check::armed) begin
      // Both shares enable the same banks at the same addresses
      if (read_mask[0] != read_mask[1] || write_mask[0] != write_mask[1])
        report($sformatf("share 0 enables banks %b to read and %b to write, share 1 %b and %b",
                         read_mask[0], write_mask[0], read_mask[1], write_mask[1]));
      for (int bank = 0; bank < 4; bank++) begin
        if (read_mask[0][bank] && read_address[bank] != read_address[4 + bank])
          report($sformatf("bank %0d read at %02x in share 0 and %02x in share 1", bank, read_address[bank],
                           read_address[4 + bank]));
        if (write_mask[0][bank] && write_address[bank] != write_address[4 + bank])
          report($sformatf("bank %0d written at %02x in share 0 and %02x in share 1", bank, write_address[bank],
                           write_address[4 + bank]));
      end

      // No more than one word pair a share on either port
      if (reads != 0 && reads != 2)
        report($sformatf("%0d banks read in each share, not 0 or 2 (banks %b)", reads, read_mask[0]));
      if (writes != 0 && writes != 2)
        report($sformatf("%0d banks written in each share, not 0 or 2 (banks %b)", writes, write_mask[0]));
      if (!twiddle_read_select_n[1])
        report("twiddle bank B read");
      if (twiddle_write_select_n[0] != twiddle_write_select_n[1])
        report("one twiddle bank written without the other");

      if (reads == 2)
        enabled_words(read_mask[0], read_address[3:0], read_words);
      if (writes == 2)
        enabled_words(write_mask[0], write_address[3:0], write_words);

      // Transform issue: one word pair, pair 1 of a group right after pair 0
      if (issue) begin
        transform_issues++;
        transform_reads += 2 * reads;
        if (reads != 2) begin
          report($sformatf("transform issue with %0d banks read in each share", reads));
        end else if (!reset_near) begin
          difference = read_words[0] ^ read_words[1];
          if ($countones(difference) != 1 || difference[9:7] != 0)
            report($sformatf("transform issue reads words %03x and %03x, not a butterfly pair", read_words[0],
                             read_words[1]));
          if (second_pair) begin
            partner = $clog2(int'(first_pair[0] ^ first_pair[1]));
            neighbour = partner == 6 ? 5 : partner + 1;
            if (!(read_words[0] == (first_pair[0] | 10'(1 << neighbour)) && read_words[1] == (first_pair[1] | 10'(1 << neighbour)))
                && !(read_words[1] == (first_pair[0] | 10'(1 << neighbour)) && read_words[0] == (first_pair[1] | 10'(1 << neighbour))))
              report($sformatf("word pair %03x, %03x after pair %03x, %03x is not the group's pair 1",
                               read_words[0], read_words[1], first_pair[0], first_pair[1]));
          end else begin
            first_pair = read_words;
            partner = $clog2(int'(difference));
            neighbour = partner == 6 ? 5 : partner + 1;
            if (read_words[0][neighbour])
              report($sformatf("word pair %03x, %03x opens a group with its neighbour bit %0d set",
                               read_words[0], read_words[1], neighbour));
          end
        end
        second_pair = !second_pair && !reset_near;
      end else if (second_pair && !reset_near) begin
        report("word pair 0 of a group not followed by its pair 1");
        second_pair = 1'b0;
      end else if (reads == 2) begin
        // Store read: words 2j and 2j + 1
        if ((read_words[0] ^ read_words[1]) != 10'd1)
          report($sformatf("store reads words %03x and %03x, not 2j and 2j + 1", read_words[0], read_words[1]));
      end

      // Write-back of the pair read WRITE_EDGES edges before, else a load beat
      past = int'((edge_count - WRITE_EDGES) % HISTORY);
      if (edge_count > WRITE_EDGES && issue_history[past]) begin
        if (writes == 0 && !reset_near)
          report($sformatf("no write-back %0d edges after a transform read", WRITE_EDGES));
        else if (writes != 0 && (write_mask[0] != read_history[past] || !same_addresses(write_mask[0],
                                 {write_address[3], write_address[2], write_address[1], write_address[0]},
                                 address_history[past])))
          report($sformatf("write-back of banks %b at %h, not the banks %b read at %h %0d edges before",
                           write_mask[0], {write_address[3], write_address[2], write_address[1], write_address[0]},
                           read_history[past], address_history[past], WRITE_EDGES));
        if (writes != 0) begin
          transform_writebacks++;
          transform_writes += 2 * writes;
        end
      end else if (writes == 2) begin
        if ((write_words[0] ^ write_words[1]) != 10'd1)
          report($sformatf("load writes words %03x and %03x, not 2j and 2j + 1", write_words[0], write_words[1]));
      end

      // A whole transform: its last write-back comes WRITE_EDGES edges after its last read
      if (issue && transform_issues == TRANSFORM_ISSUES)
        transform_end_edge = edge_count + WRITE_EDGES;
      if (edge_count == transform_end_edge) begin
        transforms_checked++;
        $display("bank enables: transform %0d with %0d issue cycles reading %0d banks and %0d write-backs writing %0d",
                 transforms_checked, transform_issues, transform_reads, transform_writebacks, transform_writes);
        if (transform_reads != 4 * TRANSFORM_ISSUES || transform_writebacks != TRANSFORM_ISSUES
            || transform_writes != 4 * TRANSFORM_ISSUES)
          report($sformatf("transform with %0d bank reads in %0d issue cycles and %0d bank writes in %0d write-backs",
                           transform_reads, transform_issues, transform_writes, transform_writebacks));
        forget_transform();
      end
    end

    issue_history[edge_count % HISTORY] = issue && reads == 2;
    read_history[edge_count % HISTORY] = read_mask[0];
    address_history[edge_count % HISTORY] = {read_address[3], read_address[2], read_address[1], read_address[0]};
  end

endmodule

// Every chip select and address of the eight coefficient macros, share-major,
// and the two twiddle macros' chip selects (bank B in bit 1)
bind irsina_ntt_b2 bank_enable_count u_bank_enable_count (
  .clk                    (core_clk),
  .core_rst_n             (core_rst_n),
  .read_select_n          ({u_coef_share1_bank3.u_macro.csb1, u_coef_share1_bank2.u_macro.csb1,
                            u_coef_share1_bank1.u_macro.csb1, u_coef_share1_bank0.u_macro.csb1,
                            u_coef_share0_bank3.u_macro.csb1, u_coef_share0_bank2.u_macro.csb1,
                            u_coef_share0_bank1.u_macro.csb1, u_coef_share0_bank0.u_macro.csb1}),
  .write_select_n         ({u_coef_share1_bank3.u_macro.csb0, u_coef_share1_bank2.u_macro.csb0,
                            u_coef_share1_bank1.u_macro.csb0, u_coef_share1_bank0.u_macro.csb0,
                            u_coef_share0_bank3.u_macro.csb0, u_coef_share0_bank2.u_macro.csb0,
                            u_coef_share0_bank1.u_macro.csb0, u_coef_share0_bank0.u_macro.csb0}),
  .read_address           ({u_coef_share1_bank3.u_macro.addr1, u_coef_share1_bank2.u_macro.addr1,
                            u_coef_share1_bank1.u_macro.addr1, u_coef_share1_bank0.u_macro.addr1,
                            u_coef_share0_bank3.u_macro.addr1, u_coef_share0_bank2.u_macro.addr1,
                            u_coef_share0_bank1.u_macro.addr1, u_coef_share0_bank0.u_macro.addr1}),
  .write_address          ({u_coef_share1_bank3.u_macro.addr0, u_coef_share1_bank2.u_macro.addr0,
                            u_coef_share1_bank1.u_macro.addr0, u_coef_share1_bank0.u_macro.addr0,
                            u_coef_share0_bank3.u_macro.addr0, u_coef_share0_bank2.u_macro.addr0,
                            u_coef_share0_bank1.u_macro.addr0, u_coef_share0_bank0.u_macro.addr0}),
  .twiddle_read_select_n  ({u_twiddle_b.u_macro.csb1, u_twiddle_a.u_macro.csb1}),
  .twiddle_write_select_n ({u_twiddle_b.u_macro.csb0, u_twiddle_a.u_macro.csb0})
);
