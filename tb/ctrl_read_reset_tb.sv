// Reads of the control port met by a core reset, at operand_buffet's ports.
//
// Interface, Core reset: an access that the core acknowledged before the reset completes
// normally, and a read returns the value read. The core's acknowledge reaches ctrl_clk through a
// two-flop synchronizer (Interface, Control port), so the core performed a read at or before the
// ctrl_clk edge two before the one after which ctrl_ack rose. rst_n is synchronized by two
// flip-flops on clk and used synchronously, and the access path sees it one cycle later still,
// so a pin that falls at or after that edge reaches the registers three clk edges later at the
// earliest, after the read. Such a read must return the value that MODE held before the reset.
//
// Each sweep writes MODE to 0, measures one read without a reset, then reads MODE again with
// the reset pin falling at each of the SWEEP clk edges before the measured rise of ctrl_ack,
// about four ctrl_clk cycles at the functional clocks. Every read must return 0 or 1, every read
// whose pin fell at or after the edge two before ctrl_ack must return 0, and at least
// MIN_BEFORE reads of each sweep must meet that condition, so the check cannot pass empty.
// The data ports are idle throughout.
//
// Plus arguments: +period_ns= (clk, default 0.6896), +ctrl_period_ns= (default 5.0),
// +ctrl_phase_ns= (ctrl_clk's first rise, default 1.25), +sweeps= (default 3).
// The last line is BENCH PASS, or BENCH FAIL with the count of failures.
module ctrl_read_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [5:0] REG_MODE = 6'h00;
  localparam int SWEEP = 30;                  // clk edges before ctrl_ack swept by the pin's fall
  localparam int MIN_BEFORE = 10;             // reads per sweep with the pin falling after the read
  localparam int TIMEOUT = 2000;              // clk cycles for any one wait
  localparam int RESET_LOW = 2;               // clk cycles the pin stays low
  localparam int RESET_SETTLE = 40;           // clk cycles after the pin rises, past the stretch

  // PORTS
  logic          clk = 1'b0;
  logic          rst_n;
  logic          ctrl_clk = 1'b0;
  logic          ctrl_rst_n;
  logic          gbuf_valid;
  logic          gbuf_ready;
  logic [255:0]  gbuf_data;
  logic [7:0]    gbuf_mask;
  logic [31:0]   pe_rd_valid;
  logic [31:0]   pe_rd_ready;
  logic [159:0]  pe_rd_offset;
  logic [31:0]   pe_rd_shrink;
  logic [2047:0] pe_data;
  logic [31:0]   pe_data_valid;
  logic [127:0]  pe_credit;
  logic          ctrl_req;
  logic          ctrl_ack;
  logic          ctrl_we;
  logic [5:0]    ctrl_addr;
  logic [31:0]   ctrl_wdata;
  logic [31:0]   ctrl_rdata;
  logic          scan_en;
  logic [buffet_pkg::TOP_SCAN_CHAINS-1:0] scan_in;
  logic [buffet_pkg::TOP_SCAN_CHAINS-1:0] scan_out;

  operand_buffet dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst_n    (ctrl_rst_n),
    .gbuf_valid    (gbuf_valid),
    .gbuf_ready    (gbuf_ready),
    .gbuf_data     (gbuf_data),
    .gbuf_mask     (gbuf_mask),
    .pe_rd_valid   (pe_rd_valid),
    .pe_rd_ready   (pe_rd_ready),
    .pe_rd_offset  (pe_rd_offset),
    .pe_rd_shrink  (pe_rd_shrink),
    .pe_data       (pe_data),
    .pe_data_valid (pe_data_valid),
    .pe_credit     (pe_credit),
    .ctrl_req      (ctrl_req),
    .ctrl_ack      (ctrl_ack),
    .ctrl_we       (ctrl_we),
    .ctrl_addr     (ctrl_addr),
    .ctrl_wdata    (ctrl_wdata),
    .ctrl_rdata    (ctrl_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SETTINGS
  real clk_period;
  real ctrl_period;
  real ctrl_phase;
  int sweeps;
  int errors = 0;

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.6896;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    if (!$value$plusargs("ctrl_period_ns=%f", ctrl_period)) ctrl_period = 5.0;
    if (!$value$plusargs("ctrl_phase_ns=%f", ctrl_phase)) ctrl_phase = 1.25;
    #(ctrl_phase);
    forever begin
      #(ctrl_period / 2.0);
      ctrl_clk = ~ctrl_clk;
    end
  end

  // EDGE TIMES
  // The last fall of rst_n, the last three rising edges of ctrl_clk, and the edge two before the
  // one after which ctrl_ack last rose
  realtime rst_fall_time = -1.0;
  realtime ctrl_edge_time [3] = '{-1.0, -1.0, -1.0};
  realtime ack_edge_before2 = -1.0;

  always @(negedge rst_n) rst_fall_time = $realtime;

  always @(posedge ctrl_clk) begin
    ctrl_edge_time[2] = ctrl_edge_time[1];
    ctrl_edge_time[1] = ctrl_edge_time[0];
    ctrl_edge_time[0] = $realtime;
  end

  always @(posedge ctrl_ack) ack_edge_before2 = ctrl_edge_time[2];

  // REPORTS
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s (%0.3f ns)", message, $realtime);
  endfunction

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  task automatic fatal(string message);
    fail(message);
    finish_run();
  endtask

  // CONTROL PORT
  // Fields change at the falling edge of ctrl_clk and stay until ctrl_ack is high
  task automatic ctrl_raise(input logic we, input logic [5:0] address, input logic [31:0] data);
    @(negedge ctrl_clk);
    ctrl_we = we;
    ctrl_addr = address;
    ctrl_wdata = data;
    ctrl_req = 1'b1;
  endtask

  task automatic ctrl_wait_ack(output logic [31:0] data);
    int waited = 0;
    do begin
      @(negedge ctrl_clk);
      waited++;
      if (waited > TIMEOUT) fatal("ctrl_ack never rose");
    end while (ctrl_ack !== 1'b1);
    data = ctrl_rdata;
  endtask

  task automatic ctrl_release();
    int waited = 0;
    @(negedge ctrl_clk);
    ctrl_req = 1'b0;
    while (ctrl_ack !== 1'b0) begin
      @(negedge ctrl_clk);
      waited++;
      if (waited > TIMEOUT) fatal("ctrl_ack never fell");
    end
  endtask

  task automatic reg_access(input logic we, input logic [5:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    ctrl_raise(we, address, wdata);
    ctrl_wait_ack(rdata);
    ctrl_release();
  endtask

  // CORE RESET
  // The pin falls at a falling edge of clk, stays low RESET_LOW cycles, and the core is then
  // given RESET_SETTLE cycles, past the stretch and the tiles' lag
  task automatic core_reset_pulse();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_LOW) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_core_ready();
    int waited = 0;
    repeat (RESET_SETTLE) @(posedge clk);
    while (gbuf_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > TIMEOUT) fatal("gbuf_ready not high after the core reset");
    end
  endtask

  // ONE SWEEP
  task automatic sweep(input int index);
    logic [31:0] data;
    int span;
    int hits;
    hits = 0;

    // A read without a reset gives the clk edges from the raise to ctrl_ack
    reg_access(1'b1, REG_MODE, 32'h0, data);
    ctrl_raise(1'b0, REG_MODE, '0);
    span = 0;
    while (ctrl_ack !== 1'b1) begin
      @(posedge clk);
      span++;
      if (span > TIMEOUT) fatal("ctrl_ack never rose");
    end
    ctrl_wait_ack(data);
    ctrl_release();
    if (data !== 32'h0) fail($sformatf("sweep %0d: MODE read %h without a reset, expected 0", index, data));

    for (int offset = SWEEP; offset >= 1; offset--) begin
      reg_access(1'b1, REG_MODE, 32'h0, data);
      ctrl_raise(1'b0, REG_MODE, '0);
      fork
        begin
          repeat ((span > offset) ? span - offset : 0) @(posedge clk);
          core_reset_pulse();
        end
        ctrl_wait_ack(data);
      join
      ctrl_release();
      if (data !== 32'h0 && data !== 32'h1) begin
        fail($sformatf("sweep %0d, %0d edges before ctrl_ack: MODE read %h across a core reset", index, offset, data));
      end
      if (rst_fall_time >= ack_edge_before2) begin
        hits++;
        if (data !== 32'h0) begin
          fail($sformatf("sweep %0d, %0d edges before ctrl_ack: read performed by the core before the core reset returned MODE %h, expected 0 (rst_n fell at %0.3f ns, ctrl_clk edge two before ctrl_ack at %0.3f ns)",
                         index, offset, data, rst_fall_time, ack_edge_before2));
        end
      end
      wait_core_ready();

      // The reset has set MODE back to traffic enabled
      reg_access(1'b0, REG_MODE, '0, data);
      if (data !== 32'h1) fail($sformatf("sweep %0d: MODE read %h after the core reset, expected 1", index, data));
    end

    $display("FIGURE sweep %0d span_clk_edges %0d reads_before_reset %0d", index, span, hits);
    if (hits < MIN_BEFORE) begin
      fail($sformatf("sweep %0d: only %0d reads met a core reset falling after the core had performed them, expected %0d or more",
                     index, hits, MIN_BEFORE));
    end
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("sweeps=%d", sweeps)) sweeps = 3;
    rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    gbuf_valid = 1'b0;
    gbuf_data = '0;
    gbuf_mask = '0;
    pe_rd_valid = '0;
    pe_rd_offset = '0;
    pe_rd_shrink = '0;
    pe_credit = '0;
    ctrl_req = 1'b0;
    ctrl_we = 1'b0;
    ctrl_addr = '0;
    ctrl_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("run ctrl_read_reset: clk %0.4f ns, ctrl_clk %0.2f ns phase %0.2f ns, %0d sweeps of %0d",
             clk_period, ctrl_period, ctrl_phase, sweeps, SWEEP);

    // Both resets together while both clocks run, rst_n released after ctrl_rst_n (Interface, Resets)
    repeat (6) @(negedge ctrl_clk);
    ctrl_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait_core_ready();

    for (int s = 0; s < sweeps; s++) sweep(s);
    finish_run();
  end

endmodule
