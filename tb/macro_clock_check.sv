`timescale 1ns/1ps
// ---------------------------------------------------------------
// macro_clock_check.sv : macro clocks stop only after a deselected edge
// ---------------------------------------------------------------

// The macro registers a port's chip select on the rising edge and keeps
// the port's wordline on through the low phase, so after a selected edge
// the port's clock must rise again at the next core_clk edge. The kit's
// model does each access as one event and cannot show a port left on.
//
// A gated clock rises some delta cycles after core_clk, so edges only
// record their time and each cycle is judged at core_clk's falling edge,
// from the select that the model itself registered.
//
// The per-port counts go to the file named by +macro_clocks, since the
// locked testbench must end its log with BENCH PASS. The sign-off's bench
// builds the testbench alone and leaves this check out.

package macro_clock_check;
  int failures = 0;
  int ports    = 0;
  int summary  = 0;
endpackage

// One port of one macro
module macro_clock_port #(
  parameter int PORT = 0
) (
  input wire clk,      // the port's clock pin
  input wire csb_reg   // the select that the macro registered at clk's last rising edge
);

  // The ungated reference: the testbench's core_clk
  wire core_clk = irsina_ntt_tb.core_clk;

  longint core_edges     = 0;   // core_clk rising edges
  longint clock_edges    = 0;   // rising edges of the port's clock
  longint selected_edges = 0;   // of those, edges with the port selected
  longint stops          = 0;   // selected edges not followed by an edge
  realtime core_rise  = -1.0;   // time of core_clk's last rising edge
  realtime clock_rise = -2.0;   // time of the port clock's last rising edge
  realtime selected_at = 0.0;   // time of the last selected edge
  bit      pending = 1'b0;      // the port was selected at the last core_clk edge
  string   macro;               // the macro instance's path

  // The macro's path: this instance's path up to the bound watcher's name
  localparam string WATCH = ".u_macro_clock_watch";
  initial begin
    string path;
    path = $sformatf("%m");
    macro = path;
    for (int i = 0; i + WATCH.len() <= path.len(); i++) begin
      if (path.substr(i, i + WATCH.len() - 1) == WATCH) begin
        macro = path.substr(0, i - 1);
        break;
      end
    end
  end

  function automatic void report(string reason);
    macro_clock_check::failures++;
    if (macro_clock_check::failures <= 20) begin
      $display("BENCH FAIL macro clock at %0.3f ns in %s: %s", $realtime, macro, reason);
      $error("macro clock check: %s", reason);
    end
  endfunction

  initial macro_clock_check::ports++;

  always @(posedge core_clk) begin
    core_edges++;
    core_rise = $realtime;
  end

  always @(posedge clk) begin
    clock_edges++;
    clock_rise = $realtime;
  end

  // Judge the cycle of core_clk's last rising edge
  always @(negedge core_clk) begin
    bit rose;
    bit selected;
    if (core_edges > 0) begin
      // The port's clock rose at core_clk's last rising edge (in its time step, or later within the high phase)
      rose = clock_rise >= core_rise;
      selected = rose && csb_reg !== 1'b1;
      if (pending && !rose) begin
        stops++;
        report($sformatf("port %0d clock stopped after a selected edge: selected at the core_clk edge at %0.3f ns, no clock edge at the next core_clk edge at %0.3f ns",
                         PORT, selected_at, core_rise));
      end
      if (selected) begin
        selected_edges++;
        selected_at = core_rise;
      end
      pending = selected;
    end
  end

  final begin
    string file;
    int fd;
    if (core_edges == 0 && clock_edges > 0) begin
      $display("BENCH FAIL macro clock in %s: port %0d clock rose %0d times but core_clk never rose (reference clock not found)",
               macro, PORT, clock_edges);
      macro_clock_check::failures++;
    end
    if ($value$plusargs("macro_clocks=%s", file)) begin
      fd = $fopen(file, macro_clock_check::summary == 0 ? "w" : "a");
      macro_clock_check::summary++;
      if (fd != 0) begin
        $fdisplay(fd, "macro clock: %s port %0d: %0d clock edges, %0d selected edges, %0d core_clk edges, %0d stops after a selected edge",
                  macro, PORT, clock_edges, selected_edges, core_edges, stops);
        if (macro_clock_check::summary == macro_clock_check::ports)
          $fdisplay(fd, "macro clock: %0d ports, %0d failures", macro_clock_check::ports, macro_clock_check::failures);
        $fclose(fd);
      end else begin
        $display("BENCH FAIL macro clock: summary file %s cannot be written", file);
      end
    end
  end

endmodule

// Both ports of a macro, each with the select as the macro registered it
module macro_clock_watch (
  input wire clk0,
  input wire csb0_reg,
  input wire clk1,
  input wire csb1_reg
);
  macro_clock_port #(.PORT(0)) u_port0 (.clk(clk0), .csb_reg(csb0_reg));
  macro_clock_port #(.PORT(1)) u_port1 (.clk(clk1), .csb_reg(csb1_reg));
endmodule

bind sky130_sram_1kbyte_1rw1r_32x256_8 macro_clock_watch u_macro_clock_watch (
  .clk0     (clk0),
  .csb0_reg (csb0_reg),
  .clk1     (clk1),
  .csb1_reg (csb1_reg)
);
