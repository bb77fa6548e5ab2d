// Measurement bench of the run record "Control port times" (runs/control_port_times.rst); it
// prints figures and judges nothing, and neither make signoff nor CI runs it. Run it in the
// simulator on make lp-eco-bench's file list with this file in place of the bench, once per clk
// period (+tk=, ns) and phase (+phase=, ns from time 0; ctrl_clk rises at 2.5 ns + k * 5 ns).
//
// ACCESS lines: 40 reads of CONFIG, 0 to 3 idle cycles apart; the master raises ctrl_req just after
// rising edge R and drops it just after the rising edge D that follows ctrl_ack's rise; the line
// counts the rising edges to the one after which ctrl_ack rose (R+n) or fell (D+n).
// FIRST lines: ctrl_rst_n low across four rising edges, rising 0.04, 1.1 or 2.4 ns after the last
// of them (K0), with no access in flight (cut -1) or with a write of 0 to ERROR or a read of CONFIG
// whose request rose c cycles before the pin fell (past its acknowledge for the larger c) and fell
// with it; then a read of CONFIG raised half a cycle after K1; the line gives the cycles from that
// point to the rising edge after which ctrl_ack is high.
`timescale 1ns/1ps
module probe_tb;
  import buffet_pkg::*;
  logic clk = 0, rst_n = 0, ctrl_clk = 0, ctrl_rst_n = 0;
  logic gbuf_valid = 0; logic gbuf_ready; logic [LINE_BITS-1:0] gbuf_data = '0; logic [TILES-1:0] gbuf_mask = '0;
  logic [CHILDREN-1:0] pe_rd_valid = '0, pe_rd_ready, pe_rd_shrink = '0, pe_data_valid;
  logic [CHILDREN*OFFSET_BITS-1:0] pe_rd_offset = '0;
  logic [CHILDREN*WORD_BITS-1:0] pe_data;
  logic [CHILDREN*REGISTER_FILES-1:0] pe_credit = '0;
  logic ctrl_req = 0, ctrl_ack, ctrl_we = 0; logic [5:0] ctrl_addr = 6'h05; logic [31:0] ctrl_wdata = 0, ctrl_rdata;
  logic scan_en = 0; logic [TOP_SCAN_CHAINS-1:0] scan_in = '0, scan_out;
  operand_buffet dut (.*);

  real tc = 5.0, tk = 0.6897, phase = 0.0; bit clk_run = 0;
  initial forever begin #(tc/2) ctrl_clk = ~ctrl_clk; end   // rising at 2.5, 7.5, ...
  initial begin wait (clk_run); #(phase); forever begin clk = 1; #(tk/2); clk = 0; #(tk/2); end end
  // index of the last rising edge for a time less than 2.5 ns after a rising edge
  function automatic int edge_at(real t); return int'($floor(t / tc + 1e-6)); endfunction

  // one access at the next rising edge; returns ack rise and fall counts
  task automatic access(output int rise, output int fall);
    int r, d; real t;
    @(posedge ctrl_clk); #0.1; r = edge_at($realtime); ctrl_req = 1;
    @(posedge ctrl_ack); t = $realtime; rise = edge_at(t) - r;
    @(posedge ctrl_clk); #0.1; d = edge_at($realtime); ctrl_req = 0;
    @(negedge ctrl_ack); t = $realtime; fall = edge_at(t) - d;
  endtask

  int rise, fall, idle;
  int hist_r[int], hist_f[int];
  int first[int];
  initial begin
    if (!$value$plusargs("tk=%f", tk)) tk = 0.6897;
    if (!$value$plusargs("phase=%f", phase)) phase = 0.0;
    clk_run = 1;
    ctrl_rst_n = 0; rst_n = 0;
    repeat (6) @(posedge ctrl_clk); #1.1; ctrl_rst_n = 1;
    repeat (6) @(posedge ctrl_clk); rst_n = 1;
    repeat (40) @(posedge ctrl_clk);
    // ACCESS TIMES
    for (int i = 0; i < 40; i++) begin
      idle = $urandom_range(0, 3); repeat (idle) @(posedge ctrl_clk);
      ctrl_addr = 6'h05; ctrl_we = 0;
      access(rise, fall);
      hist_r[rise]++; hist_f[fall]++;
    end
    foreach (hist_r[k]) $display("ACCESS tk %0.4f phase %0.2f rise R+%0d x%0d", tk, phase, k, hist_r[k]);
    foreach (hist_f[k]) $display("ACCESS tk %0.4f phase %0.2f fall D+%0d x%0d", tk, phase, k, hist_f[k]);
    // FIRST REQUEST AFTER A CONTROL RESET: reset cutting an access at offset c (ctrl cycles after its raise, -1 none)
    for (int c = -1; c < 14; c++) begin
      for (int rr = 0; rr < 3; rr++) begin
        real rise_delay; int k0, k1, e; real t;
        rise_delay = (rr == 0) ? 0.04 : (rr == 1) ? 1.1 : 2.4;
        repeat (20) @(posedge ctrl_clk); #0.1;
        if (c >= 0) begin ctrl_addr = (c % 2) ? 6'h05 : 6'h02; ctrl_we = (c % 2) ? 0 : 1; ctrl_wdata = 0; ctrl_req = 1;
          repeat (c) @(posedge ctrl_clk); #0.3; end
        ctrl_rst_n = 0;
        ctrl_req = 0;  // master drops before the pin rises
        repeat (4) @(posedge ctrl_clk);
        k0 = edge_at($realtime); #(rise_delay); ctrl_rst_n = 1;
        k1 = k0 + 1;
        @(posedge ctrl_clk); #(tc/2); ctrl_addr = 6'h05; ctrl_we = 0; ctrl_req = 1;
        @(posedge ctrl_ack); t = $realtime; e = edge_at(t);
        $display("FIRST tk %0.4f phase %0.2f cut %0d risedelay %0.2f: ack after K%0d = %0.1f cycles from K1+0.5", tk, phase, c, rise_delay, e - k0, e - k1 - 0.5);
        first[(e - k1) * 2 - 1]++;
        @(posedge ctrl_clk); #0.1; ctrl_req = 0; @(negedge ctrl_ack);
      end
    end
    foreach (first[k]) $display("FIRSTSUM tk %0.4f phase %0.2f %0.1f cycles x%0d", tk, phase, k / 2.0, first[k]);
    $finish;
  end
  initial begin #2ms; $display("TIMEOUT"); $fatal; end
endmodule
