`timescale 1ns/1ps
// ---------------------------------------------------------------
// bank_write_check.sv : bank write check bound to the SRAM macros
// ---------------------------------------------------------------

// Built beside tb/irsina_ntt_tb.sv with BANK_WRITE_CHECK defined by
// tb/run_bench.sh and the event-driven bench run. The sign-off's bench
// builds the testbench alone, because a bind reaches inside the design.

// A pass (one LOAD, one LOAD_TWIDDLE, or one layer of a transform) writes each of a slot's 32 words in a
// bank once, and the layer barrier ends the pass before the next one starts. A word written again before
// the other words of its slot is therefore written twice in one pass. Port 0 is watched as the macro
// model samples it, at the rising edge of clk0.
module bank_write_once (
  input wire       clk0,
  input wire       csb0,
  input wire       web0,
  input wire [3:0] wmask0,
  input wire [7:0] addr0
);

  logic [31:0] written [8] = '{default: '0};
  int unsigned releases_seen = 0;

  function automatic void report(string reason);
    bank_write_check::failures++;
    if (bank_write_check::failures <= 20) begin
      $display("BENCH FAIL bank write at %0.3f ns in %m: %s", $realtime, reason);
      $error("bank write check: %s", reason);
    end
  endfunction

  always @(posedge clk0) begin
    int slot;
    int word;

    if (releases_seen != bank_write_check::core_releases) begin
      releases_seen = bank_write_check::core_releases;
      for (int s = 0; s < 8; s++) begin
        if (written[s] != '0 && written[s] != '1)
          bank_write_check::open_passes--;
        written[s] = '0;
      end
    end

    if (bank_write_check::armed) begin
      if ($isunknown(csb0) || (csb0 === 1'b0 && $isunknown({web0, wmask0, addr0}))) begin
        report($sformatf("unknown port 0 control: csb0 %b web0 %b wmask0 %b addr0 %b", csb0, web0, wmask0, addr0));
      end else if (csb0 === 1'b0 && web0 === 1'b0 && wmask0 != 4'h0) begin
        slot = int'(addr0[7:5]);
        word = int'(addr0[4:0]);
        bank_write_check::writes++;
        if (written[slot] == '1)
          written[slot] = '0;
        if (written[slot] == '0)
          bank_write_check::open_passes++;
        if (written[slot][word])
          report($sformatf("address %02x written twice in one pass, %0d of the 32 words of slot %0d written so far",
                           addr0, $countones(written[slot]), slot));
        written[slot][word] = 1'b1;
        if (written[slot] == '1)
          bank_write_check::open_passes--;
      end
    end
  end

endmodule

bind sky130_sram_1kbyte_1rw1r_32x256_8 bank_write_once u_bank_write_once (
  .clk0   (clk0),
  .csb0   (csb0),
  .web0   (web0),
  .wmask0 (wmask0),
  .addr0  (addr0)
);
