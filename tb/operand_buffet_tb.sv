module operand_buffet_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // SIZES
  localparam int TILES = 8;
  localparam int ROWS = 4;
  localparam int CHILDREN = TILES * ROWS;
  localparam int FILES = 4;                   // register files per row
  localparam int PE_CREDITS = 4;
  localparam int LINES = 1024;
  localparam int MAX_OFFSET = 31;
  localparam int CTRL_TIMEOUT = 400;          // ctrl_clk cycles for one handshake phase

  // LIMITS
  localparam int CHILD_READ_LIMIT = 2;
  localparam int PARENT_TO_CHILD_LIMIT = 8;
  localparam int SHRINK_TO_FREE_LIMIT = 8;
  localparam int CHILD_READ_EDGES = 2;        // edge table of the specification
  localparam int PARENT_TO_CHILD_EDGES = 4;
  localparam int SHRINK_TO_FREE_EDGES = 8;
  localparam int CREDIT_TO_READY_EDGES = 4;   // credit registered A+4, gbuf_ready A+8

  // REGISTERS
  localparam logic [5:0] REG_MODE = 6'h00;
  localparam logic [5:0] REG_STATUS = 6'h01;
  localparam logic [5:0] REG_ERROR = 6'h02;
  localparam logic [5:0] REG_MARCH = 6'h03;
  localparam logic [5:0] REG_MARCH_FAIL = 6'h04;
  localparam logic [5:0] REG_CONFIG = 6'h05;
  localparam logic [5:0] REG_FAIL_ADDR = 6'h08;

  localparam int ERR_ZERO_MASK = 0;
  localparam int ERR_ENABLE = 1;
  localparam int ERR_MARCH = 2;
  localparam int ERR_OFFSET = 3;

  // POLICIES
  localparam int READ_IDLE = 0;
  localparam int READ_STREAM = 1;
  localparam int READ_RANDOM = 2;
  localparam int READ_WINDOW = 3;

  localparam int MASK_ALL = 0;
  localparam int MASK_ROTATE = 1;
  localparam int MASK_ONE_RANDOM = 2;
  localparam int MASK_ALTERNATE = 3;
  localparam int MASK_RANDOM = 4;
  localparam int MASK_ZERO = 5;

  // DUT PORTS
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

  // RUN SETTINGS
  string test_name;
  real clk_period;
  real ctrl_period;
  real ctrl_phase;
  int seed;
  int watchdog_cycles;
  int depth;
  int errors;

  function automatic real default_ctrl_phase(string name);
    if (name == "ctrl_reset") return 0.9;
    if (name == "ctrl_core_reset") return 3.7;
    if (name == "core_reset") return 2.3;
    if (name == "march") return 1.6;
    if (name == "random") return 4.4;
    return 1.25;
  endfunction

  // CLOCKS
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.6896;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    string name;
    ctrl_clk = 1'b0;
    ctrl_period = 5.0;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    if (!$value$plusargs("ctrl_phase_ns=%f", ctrl_phase)) ctrl_phase = default_ctrl_phase(name);
    #(ctrl_phase);
    forever begin
      #(ctrl_period / 2.0);
      ctrl_clk = ~ctrl_clk;
    end
  end

  // ===========================================================================
  // BENCH STATE
  // ===========================================================================

  int unsigned cycle;                         // rising edges of clk so far

  // Core reset sequencing
  int reset_request;                          // pin low cycles asked by a test
  logic pin_low;
  int low_left;
  int unsigned reset_fall;
  int unsigned reset_rise;
  logic resetting;                            // from the pin falling to the model clear
  logic judge;                                // outputs are judged
  logic credit_blast;                         // pulse every credit bit this cycle

  // Fill side
  logic offer_on;
  logic offer_busy;
  logic offer_booked;
  int offer_gap_min;
  int offer_gap_max;
  int offer_gap_left;
  int offer_mask_mode;
  int offer_zero_pct;
  int offer_next_tile;
  int offer_lines_left;                       // -1 for no limit
  logic [255:0] offer_data;
  logic [7:0] offer_mask;
  int unsigned fills_booked;
  int unsigned last_fill_edge;
  logic expect_fill_closed;
  logic expect_no_words;

  // Scoreboard
  typedef struct packed {
    logic [7:0]       mask;
    logic [7:0][15:0] position;               // index in each destination tile's stream
  } line_record_t;

  typedef struct packed {
    logic [4:0]  offset;
    logic        shrink;
    logic [31:0] taken_edge;
  } request_t;

  logic [63:0] stream [CHILDREN][$];          // words from the read head on
  request_t taken_q [CHILDREN][$];
  line_record_t held_lines [$];
  int unsigned tile_lines [TILES];
  int unsigned shrinks_done [CHILDREN];
  int pending_shrinks [CHILDREN];
  int unsigned words_seen [CHILDREN];
  int unsigned last_word_cycle [CHILDREN];
  int unsigned last_taken_edge [CHILDREN];

  // Request side
  logic req_valid [CHILDREN];
  logic [4:0] req_offset [CHILDREN];
  logic req_shrink [CHILDREN];
  logic req_booked [CHILDREN];
  int req_mode [CHILDREN];
  int req_pct [CHILDREN];
  int stall_period [CHILDREN];
  int stall_length [CHILDREN];
  int burst_pct [CHILDREN];
  int burst_left [CHILDREN];
  int window_size [CHILDREN];
  int window_step [CHILDREN];
  logic [5:0] shot_q [CHILDREN][$];           // {shrink, offset}
  int out_of_range_pct;
  int shrink_pct;

  // Register files
  int outstanding [CHILDREN][FILES];
  int unsigned credit_due [CHILDREN][FILES][$];
  int unsigned last_due [CHILDREN][FILES];
  int credit_min [CHILDREN];
  int credit_max [CHILDREN];
  logic credit_hold [CHILDREN];
  int spurious_pct;
  int unsigned spurious_sent;
  int credit_plan [CHILDREN][FILES][$];       // directed delays, one a word

  // Release watch: gbuf_ready follows the watched row's last credit of each word
  int watch_child;                            // -1 when no row is watched
  int unsigned watch_pulses [FILES][$];
  int unsigned watch_takes;

  // Error register model
  logic [3:0] err_sure;
  logic [3:0] err_possible;
  logic [3:0] err_flight;
  logic err_clearing;

  // Measurement windows
  int unsigned window_start;
  int unsigned window_end;
  int unsigned snap_fills [2];
  int unsigned snap_words [2][CHILDREN];
  real snap_time [2];
  logic ready_watch;
  int unsigned ready_rise_cycle;

  // REPORTING
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $realtime);
    if (errors >= 12) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $realtime);
    $finish;
  endfunction

  // ===========================================================================
  // MODEL HELPERS
  // ===========================================================================

  function automatic void err_event(int bit_index);
    if (err_clearing) begin
      err_flight[bit_index] = 1'b1;
    end else begin
      err_sure[bit_index] = 1'b1;
      err_possible[bit_index] = 1'b1;
    end
  endfunction

  function automatic void clear_model();
    for (int c = 0; c < CHILDREN; c++) begin
      stream[c].delete();
      taken_q[c].delete();
      shot_q[c].delete();
      shrinks_done[c] = 0;
      pending_shrinks[c] = 0;
      req_valid[c] = 1'b0;
      req_booked[c] = 1'b0;
      window_step[c] = 0;
      burst_left[c] = 0;
      for (int k = 0; k < FILES; k++) begin
        outstanding[c][k] = 0;
        credit_due[c][k].delete();
        last_due[c][k] = 0;
      end
    end
    for (int t = 0; t < TILES; t++) tile_lines[t] = 0;
    held_lines.delete();
    err_sure = '0;
    err_possible = '0;
    err_flight = '0;
  endfunction

  function automatic int smaller(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // Lines still held: a line retires once every child of its tiles shrank past it
  function automatic int expected_held();
    while (held_lines.size() > 0) begin
      line_record_t line = held_lines[0];
      logic retired = 1'b1;
      for (int t = 0; t < TILES; t++) begin
        if (line.mask[t]) begin
          for (int r = 0; r < ROWS; r++) begin
            if (shrinks_done[ROWS * t + r] <= line.position[t]) retired = 1'b0;
          end
        end
      end
      if (!retired) break;
      void'(held_lines.pop_front());
    end
    return held_lines.size();
  endfunction

  function automatic logic row_stalled(int c);
    if (stall_period[c] > 0 && (cycle % stall_period[c]) < stall_length[c]) return 1'b1;
    if (burst_left[c] > 0) begin
      burst_left[c]--;
      return 1'b1;
    end
    if (burst_pct[c] > 0 && $urandom_range(99) < burst_pct[c]) begin
      burst_left[c] = $urandom_range(60, 5);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void next_request(int c);
    int avail;
    int limit;
    logic [5:0] shot;
    req_valid[c] = 1'b0;
    avail = stream[c].size() - pending_shrinks[c];
    if (shot_q[c].size() > 0) begin
      shot = shot_q[c].pop_front();
      req_offset[c] = shot[4:0];
      req_shrink[c] = shot[5];
      req_valid[c] = 1'b1;
    end else if (req_mode[c] != READ_IDLE && !row_stalled(c) && $urandom_range(99) < req_pct[c]) begin
      case (req_mode[c])
        READ_STREAM: begin
          if (avail > 0) begin
            req_offset[c] = 5'd0;
            req_shrink[c] = 1'b1;
            req_valid[c] = 1'b1;
          end
        end
        READ_RANDOM: begin
          if (out_of_range_pct > 0 && $urandom_range(99) < out_of_range_pct) begin
            req_offset[c] = 5'($urandom_range(MAX_OFFSET, depth));
            req_shrink[c] = 1'($urandom_range(1));
            req_valid[c] = 1'b1;
          end else if (avail > 0) begin
            limit = smaller(avail, depth);
            if ($urandom_range(3) == 0) req_offset[c] = 5'($urandom_range(limit - 1));
            else req_offset[c] = 5'($urandom_range(smaller(limit - 1, 2)));
            req_shrink[c] = ($urandom_range(99) < shrink_pct);
            req_valid[c] = 1'b1;
          end
        end
        READ_WINDOW: begin
          if (window_step[c] == 0 && avail > 0) begin
            window_size[c] = smaller(int'($urandom_range(depth, 1)), avail);
          end
          if (window_step[c] > 0 || avail > 0) begin
            if (window_step[c] < window_size[c]) begin
              req_offset[c] = 5'(window_step[c]);
              req_shrink[c] = 1'b0;
            end else begin
              req_offset[c] = 5'd0;
              req_shrink[c] = 1'b1;
            end
            req_valid[c] = 1'b1;
            window_step[c]++;
            if (window_step[c] == 2 * window_size[c]) window_step[c] = 0;
          end
        end
        default: ;
      endcase
    end
    if (req_valid[c] && req_shrink[c] && req_offset[c] < depth) pending_shrinks[c]++;
  endfunction

  function automatic void next_line();
    offer_busy = 1'b0;
    if (!offer_on || offer_lines_left == 0) return;
    if (offer_gap_left > 0) begin
      offer_gap_left--;
      return;
    end
    for (int w = 0; w < 8; w++) offer_data[32 * w +: 32] = $urandom();
    case (offer_mask_mode)
      MASK_ALL: offer_mask = 8'hFF;
      MASK_ROTATE: begin
        offer_mask = 8'd1 << offer_next_tile;
        offer_next_tile = (offer_next_tile + 1) % TILES;
      end
      MASK_ONE_RANDOM: offer_mask = 8'd1 << $urandom_range(TILES - 1);
      MASK_ALTERNATE: begin
        offer_mask = offer_next_tile[0] ? 8'hAA : 8'h55;
        offer_next_tile++;
      end
      MASK_RANDOM: offer_mask = 8'($urandom_range(255, 1));
      MASK_ZERO: offer_mask = 8'h00;
      default: offer_mask = 8'hFF;
    endcase
    if (offer_zero_pct > 0 && $urandom_range(99) < offer_zero_pct) offer_mask = 8'h00;
    offer_busy = 1'b1;
  endfunction

  function automatic void book_line();
    line_record_t record;
    fills_booked++;
    last_fill_edge = cycle + 1;
    if (offer_lines_left > 0) offer_lines_left--;
    if (expect_fill_closed) fail("a line was taken while the fill port must be closed");
    if (offer_mask == 8'h00) begin
      err_event(ERR_ZERO_MASK);
      return;
    end
    record.mask = offer_mask;
    record.position = '0;
    for (int t = 0; t < TILES; t++) begin
      if (offer_mask[t]) begin
        record.position[t] = 16'(tile_lines[t]);
        tile_lines[t]++;
        for (int r = 0; r < ROWS; r++) stream[ROWS * t + r].push_back(offer_data[64 * r +: 64]);
      end
    end
    held_lines.push_back(record);
  endfunction

  function automatic void take_word(int c, logic [63:0] word);
    request_t request;
    logic [63:0] expected;
    int delay;
    words_seen[c]++;
    last_word_cycle[c] = cycle;
    if (expect_no_words) fail($sformatf("child %0d sent a word while the drain must be stopped", c));
    if (taken_q[c].size() == 0) begin
      fail($sformatf("child %0d sent a word with no request taken", c));
      return;
    end
    request = taken_q[c].pop_front();
    if (request.offset >= depth) begin
      expected = '0;
      err_event(ERR_OFFSET);
    end else if (request.offset >= stream[c].size()) begin
      fail($sformatf("child %0d answered offset %0d before that word was filled", c, request.offset));
      expected = 'x;
    end else begin
      expected = stream[c][request.offset];
    end
    if ($isunknown(word) || word !== expected) begin
      fail($sformatf("child %0d word %0d offset %0d shrink %0d: got %h expected %h",
                     c, words_seen[c], request.offset, request.shrink, word, expected));
    end
    if (request.shrink && request.offset < depth && stream[c].size() > 0) begin
      void'(stream[c].pop_front());
      pending_shrinks[c]--;
      shrinks_done[c]++;
    end
    if (resetting) return;
    for (int k = 0; k < FILES; k++) begin
      if (outstanding[c][k] >= PE_CREDITS) begin
        fail($sformatf("child %0d register file %0d got a word with no credit left", c, k));
      end
      outstanding[c][k]++;
      if (credit_plan[c][k].size() > 0) delay = credit_plan[c][k].pop_front();
      else delay = $urandom_range(credit_max[c], credit_min[c]);
      last_due[c][k] = (last_due[c][k] + 1 > cycle + 1 + delay) ? last_due[c][k] + 1 : cycle + 1 + delay;
      credit_due[c][k].push_back(last_due[c][k]);
    end
  endfunction

  function automatic logic row_idle(int c);
    return !req_valid[c] && taken_q[c].size() == 0 && shot_q[c].size() == 0;
  endfunction

  // Words of the watched row that all four files have returned
  function automatic int watch_words();
    int words;
    words = watch_pulses[0].size();
    for (int k = 1; k < FILES; k++) words = smaller(words, watch_pulses[k].size());
    return words;
  endfunction

  // Parent lines freed by the edge of this cycle
  function automatic int watch_freed();
    int freed;
    int unsigned last;
    freed = 0;
    for (int j = 0; j < watch_words(); j++) begin
      last = 0;
      for (int k = 0; k < FILES; k++) if (watch_pulses[k][j] > last) last = watch_pulses[k][j];
      if (last + 1 + CREDIT_TO_READY_EDGES <= cycle) freed++;
    end
    return freed;
  endfunction

  // ===========================================================================
  // CYCLE STEP
  // ===========================================================================

  // Inputs change at the falling edge, so they are stable around every rising
  // edge for the RTL, for gate netlists and for gated clocks alike.
  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge clk) step();

  function automatic void step();
    logic check_low;

    if (cycle >= watchdog_cycles) fatal($sformatf("watchdog: run still going after %0d cycles", cycle));

    // CORE RESET PIN
    if (reset_request > 0 && !pin_low) begin
      rst_n = 1'b0;
      pin_low = 1'b1;
      low_left = reset_request;
      reset_request = 0;
      reset_fall = cycle;
      resetting = 1'b1;
      for (int c = 0; c < CHILDREN; c++) req_valid[c] = 1'b0;
    end else if (pin_low) begin
      low_left--;
      if (low_left == 0) begin
        rst_n = 1'b1;
        pin_low = 1'b0;
        reset_rise = cycle;
      end
    end

    // Tiles are in reset 10 cycles after the pin falls, whatever its length
    if (resetting && cycle == reset_fall + 10) begin
      clear_model();
      resetting = 1'b0;
      judge = 1'b1;
    end

    check_low = (cycle >= reset_fall + 9) &&
                (pin_low || cycle <= reset_fall + 10 || cycle <= reset_rise + 2);

    // OUTPUT MONITOR
    if (judge) begin
      if ($isunknown(gbuf_ready) || $isunknown(pe_rd_ready) || $isunknown(pe_data_valid)) begin
        fail("gbuf_ready, pe_rd_ready or pe_data_valid unknown");
      end
      if (check_low && (gbuf_ready !== 1'b0 || pe_rd_ready !== '0 || pe_data_valid !== '0)) begin
        fail($sformatf("ready or data valid high in core reset (gbuf_ready %b pe_rd_ready %h pe_data_valid %h)",
                       gbuf_ready, pe_rd_ready, pe_data_valid));
      end
      if (expect_fill_closed && gbuf_ready === 1'b1) fail("gbuf_ready high while the fill port must be closed");
      for (int c = 0; c < CHILDREN; c++) begin
        if (pe_data_valid[c] === 1'b1) take_word(c, pe_data[64 * c +: 64]);

        // Two waiting in the buffer and one between serve and port
        if (taken_q[c].size() > 3) fail($sformatf("child %0d holds %0d requests", c, taken_q[c].size()));
      end
      if (ready_watch && gbuf_ready === 1'b1) begin
        ready_watch = 1'b0;
        ready_rise_cycle = cycle;
      end

      // One waiting line is taken for each freed line, and no earlier
      if (watch_child >= 0 && gbuf_ready !== (watch_freed() > watch_takes)) begin
        fail($sformatf("gbuf_ready %b with %0d lines freed by child %0d and %0d taken since", gbuf_ready,
                       watch_freed(), watch_child, watch_takes));
      end
    end

    // CREDITS
    for (int c = 0; c < CHILDREN; c++) begin
      for (int k = 0; k < FILES; k++) begin
        logic pulse;
        pulse = 1'b0;
        if (!resetting && !credit_hold[c] && credit_due[c][k].size() > 0 && credit_due[c][k][0] <= cycle) begin
          void'(credit_due[c][k].pop_front());
          outstanding[c][k]--;
          pulse = 1'b1;
          if (c == watch_child) watch_pulses[k].push_back(cycle);
        end else if (!resetting && spurious_pct > 0 && row_idle(c) && outstanding[c][k] == 0 &&
                     credit_due[c][k].size() == 0 && $urandom_range(99) < spurious_pct) begin
          pulse = 1'b1;
          spurious_sent++;
        end
        if (credit_blast) pulse = 1'b1;
        pe_credit[FILES * c + k] = pulse;
      end
    end

    // REQUESTS
    for (int c = 0; c < CHILDREN; c++) begin
      if (req_booked[c]) begin
        req_valid[c] = 1'b0;
        req_booked[c] = 1'b0;
      end
      if (!resetting && !req_valid[c]) next_request(c);
      if (resetting) req_valid[c] = 1'b0;
      pe_rd_valid[c] = req_valid[c];
      pe_rd_offset[5 * c +: 5] = req_valid[c] ? req_offset[c] : 5'd0;
      pe_rd_shrink[c] = req_valid[c] ? req_shrink[c] : 1'b0;
      if (req_valid[c] && pe_rd_ready[c] === 1'b1) begin
        request_t request;
        request.offset = req_offset[c];
        request.shrink = req_shrink[c];
        request.taken_edge = cycle + 1;
        taken_q[c].push_back(request);
        last_taken_edge[c] = cycle + 1;
        req_booked[c] = 1'b1;
      end
    end

    // GLOBAL BUFFER
    if (offer_booked) begin
      offer_busy = 1'b0;
      offer_booked = 1'b0;
      offer_gap_left = $urandom_range(offer_gap_max, offer_gap_min);
    end
    if (!offer_busy && !resetting) next_line();
    gbuf_valid = offer_busy;
    gbuf_data = offer_busy ? offer_data : '0;
    gbuf_mask = offer_busy ? offer_mask : '0;
    if (offer_busy && gbuf_ready === 1'b1) begin
      book_line();
      offer_booked = 1'b1;
      if (watch_child >= 0) watch_takes++;
    end

    // WINDOW SNAPSHOTS
    if (cycle == window_start || cycle == window_end) begin
      int index;
      index = (cycle == window_start) ? 0 : 1;
      snap_fills[index] = fills_booked;
      snap_time[index] = $realtime;
      for (int c = 0; c < CHILDREN; c++) snap_words[index][c] = words_seen[c];
    end
  endfunction

  // ===========================================================================
  // CONTROL PORT
  // ===========================================================================

  task automatic ctrl_raise(input logic we, input logic [5:0] address, input logic [31:0] data);
    @(negedge ctrl_clk);
    ctrl_we = we;
    ctrl_addr = address;
    ctrl_wdata = data;
    ctrl_req = 1'b1;
  endtask

  task automatic ctrl_wait_ack(output logic [31:0] data);
    int waited;
    waited = 0;
    do begin
      @(negedge ctrl_clk);
      waited++;
      if (waited > CTRL_TIMEOUT) fatal("ctrl_ack never rose");
    end while (ctrl_ack !== 1'b1);
    data = ctrl_rdata;
    if ($isunknown(data)) fail("ctrl_rdata unknown while ctrl_ack is high");
  endtask

  // Read data holds while the acknowledge is high
  task automatic ctrl_hold_check(input logic [31:0] data, input int count);
    repeat (count) begin
      @(negedge ctrl_clk);
      if (ctrl_ack === 1'b1 && ctrl_rdata !== data) fail($sformatf("ctrl_rdata moved from %h to %h while ctrl_ack is high", data, ctrl_rdata));
    end
  endtask

  task automatic ctrl_release();
    int waited;
    @(negedge ctrl_clk);
    ctrl_req = 1'b0;
    waited = 0;
    while (ctrl_ack !== 1'b0) begin
      @(negedge ctrl_clk);
      waited++;
      if (waited > CTRL_TIMEOUT) fatal("ctrl_ack never fell");
    end
  endtask

  task automatic reg_read(input logic [5:0] address, output logic [31:0] data);
    ctrl_raise(1'b0, address, '0);
    ctrl_wait_ack(data);
    if (address == REG_CONFIG) ctrl_hold_check(data, 2);
    ctrl_release();
  endtask

  task automatic reg_write(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ctrl_raise(1'b1, address, data);
    ctrl_wait_ack(unused);
    ctrl_release();
  endtask

  task automatic reg_expect(input logic [5:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s: register %h read %h, expected %h", what, address, data, expected));
  endtask

  task automatic error_clear(input logic [3:0] bits);
    err_flight = '0;
    err_clearing = 1'b1;
    reg_write(REG_ERROR, {28'd0, bits});
    err_sure = (err_sure & ~bits) | (err_flight & ~bits);
    err_possible = (err_possible & ~bits) | err_flight;
    err_clearing = 1'b0;
  endtask

  task automatic error_check(input string what);
    logic [31:0] data;
    reg_read(REG_ERROR, data);
    if (data[31:4] !== '0 || (data[3:0] & err_sure) !== err_sure || (data[3:0] & ~err_possible) !== 4'd0) begin
      fail($sformatf("%s: ERROR read %h, expected bits %b set and none beyond %b", what, data, err_sure, err_possible));
    end
  endtask

  task automatic status_check(input string what);
    logic [31:0] data;
    int held;
    held = expected_held();
    reg_read(REG_STATUS, data);
    if (data[26:16] !== 11'(held) || data[0] !== (held == 0) || data[1] !== 1'b0) begin
      fail($sformatf("%s: STATUS read %h, expected %0d lines held and parent_empty %0d", what, data, held, held == 0));
    end
  endtask

  // ===========================================================================
  // TEST HELPERS
  // ===========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_reset_over();
    @(posedge clk);
    while (resetting || pin_low || reset_request > 0) @(posedge clk);
  endtask

  function automatic void rows_all(int mode, int pct);
    for (int c = 0; c < CHILDREN; c++) begin
      req_mode[c] = mode;
      req_pct[c] = pct;
      stall_period[c] = 0;
      stall_length[c] = 0;
      burst_pct[c] = 0;
      window_step[c] = 0;
    end
  endfunction

  function automatic void credits_all(int low, int high);
    for (int c = 0; c < CHILDREN; c++) begin
      credit_min[c] = low;
      credit_max[c] = high;
      credit_hold[c] = 1'b0;
    end
  endfunction

  function automatic void gbuf_set(logic on, int mask_mode, int gap_min, int gap_max, int lines);
    offer_on = on;
    offer_mask_mode = mask_mode;
    offer_gap_min = gap_min;
    offer_gap_max = gap_max;
    offer_lines_left = lines;
    offer_zero_pct = 0;
    if (offer_gap_left > gap_max) offer_gap_left = gap_max;
  endfunction

  function automatic void shot_all(int offset, logic shrink);
    for (int c = 0; c < CHILDREN; c++) shot_q[c].push_back({shrink, 5'(offset)});
  endfunction

  function automatic logic all_rows_done();
    for (int c = 0; c < CHILDREN; c++) begin
      if (!row_idle(c)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic all_credits_home();
    for (int c = 0; c < CHILDREN; c++) begin
      for (int k = 0; k < FILES; k++) begin
        if (credit_due[c][k].size() > 0) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int stream_words();
    int total;
    total = 0;
    for (int c = 0; c < CHILDREN; c++) total += stream[c].size();
    return total;
  endfunction

  // Wait for every directed request to be answered
  task automatic wait_answers(int limit, string what);
    int waited;
    waited = 0;
    while (!all_rows_done()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        for (int c = 0; c < CHILDREN; c++) begin
          if (!row_idle(c)) begin
            $display("  child %0d: %0d taken, %0d words in stream, valid %0d", c, taken_q[c].size(),
                     stream[c].size(), req_valid[c]);
          end
        end
        fatal($sformatf("%s: requests not answered after %0d cycles", what, limit));
      end
    end
  endtask

  // Every row reads all it holds, then the bench waits for silence
  task automatic drain_all(int limit, string what);
    int waited;
    offer_on = 1'b0;
    out_of_range_pct = 0;
    rows_all(READ_STREAM, 100);
    for (int c = 0; c < CHILDREN; c++) credit_hold[c] = 1'b0;
    waited = 0;
    while (offer_busy || stream_words() > 0 || !all_rows_done() || !all_credits_home()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        for (int c = 0; c < CHILDREN; c++) begin
          if (stream[c].size() > 0 || !row_idle(c)) begin
            $display("  child %0d: %0d words left, %0d taken, valid %0d, %0d seen", c, stream[c].size(),
                     taken_q[c].size(), req_valid[c], words_seen[c]);
          end
        end
        fatal($sformatf("%s: drain not finished after %0d cycles", what, limit));
      end
    end
    rows_all(READ_IDLE, 0);

    // Retire frees one line a cycle, so a backlog of retirable lines takes
    // one cycle each after the last credit.
    wait_cycles(40 + held_lines.size());
  endtask

  task automatic measure_window(int length);
    window_start = cycle + 2;
    window_end = window_start + length;
    while (cycle <= window_end) @(posedge clk);
  endtask

  function automatic real window_fills();
    return real'(snap_fills[1] - snap_fills[0]) / real'(window_end - window_start);
  endfunction

  function automatic real window_drains();
    int unsigned least;
    least = snap_words[1][0] - snap_words[0][0];
    for (int c = 1; c < CHILDREN; c++) begin
      if (snap_words[1][c] - snap_words[0][c] < least) least = snap_words[1][c] - snap_words[0][c];
    end
    return real'(least) / real'(window_end - window_start);
  endfunction

  function automatic real window_reads();
    int unsigned total;
    total = 0;
    for (int c = 0; c < CHILDREN; c++) total += snap_words[1][c] - snap_words[0][c];
    return real'(total) / real'(window_end - window_start);
  endfunction

  // Rows stop, then STATUS must count exactly the lines not yet released
  task automatic pause_check(string what);
    int saved_mode [CHILDREN];
    logic saved_fill;
    logic quiet;
    saved_fill = offer_on;
    offer_on = 1'b0;
    for (int c = 0; c < CHILDREN; c++) begin
      saved_mode[c] = req_mode[c];
      req_mode[c] = READ_IDLE;
    end
    quiet = 1'b0;
    for (int attempt = 0; attempt < 40 && !quiet; attempt++) begin
      for (int waited = 0; waited < 60 && !quiet; waited++) begin
        @(posedge clk);
        quiet = !offer_busy && all_rows_done() && all_credits_home();
      end

      // A waiting row may need a line that idle, full rows of other tiles hold back
      if (!quiet) begin
        for (int c = 0; c < CHILDREN; c++) begin
          if (row_idle(c) && stream[c].size() > pending_shrinks[c]) begin
            shot_q[c].push_back({1'b1, 5'd0});
            window_step[c] = 0;
          end
        end
      end
    end
    if (!quiet) fatal($sformatf("%s: rows did not come to rest", what));
    wait_cycles(30 + held_lines.size());
    status_check(what);
    for (int c = 0; c < CHILDREN; c++) req_mode[c] = saved_mode[c];
    offer_on = saved_fill;
  endtask

  // Six reads with every credit withheld: exactly four are answered
  task automatic credit_limit_check(string what);
    gbuf_set(1'b1, MASK_ALL, 0, 0, 8);
    rows_all(READ_IDLE, 0);
    wait_cycles(30);
    for (int c = 0; c < CHILDREN; c++) credit_hold[c] = 1'b1;
    for (int i = 0; i < 6; i++) shot_all(i, 1'b0);
    wait_cycles(40);
    for (int c = 0; c < CHILDREN; c++) begin
      int open;
      open = taken_q[c].size() + shot_q[c].size() + int'(req_valid[c]);
      if (open != 2) fail($sformatf("%s: child %0d answered %0d of 6 reads with credits withheld, expected 4",
                                    what, c, 6 - open));
    end
    for (int c = 0; c < CHILDREN; c++) credit_hold[c] = 1'b0;
    wait_answers(100, what);
  endtask

  // Wait until every row is idle and every credit returned
  task automatic wait_rows_quiet(int limit, string what);
    wait_answers(limit, what);
    for (int waited = 0; !all_credits_home(); waited++) begin
      if (waited > limit) fatal($sformatf("%s: credits not returned after %0d cycles", what, limit));
      @(posedge clk);
    end
  endtask

  // The parent is full and a line waits. The other rows shrink past the next
  // lines first, so the target row alone holds them, and its own credits then
  // set when each line is freed.
  task automatic release_check(int target);
    int words;
    int late [4][FILES];
    string what;
    words = smaller(12, depth);
    what = $sformatf("release by child %0d", target);
    for (int c = 0; c < CHILDREN; c++) begin
      if (c != target) repeat (words) shot_q[c].push_back({1'b1, 5'd0});
    end
    wait_rows_quiet(300, what);
    wait_cycles(20);
    if (gbuf_ready !== 1'b0) fail($sformatf("%s: gbuf_ready high before the target row shrank", what));

    // WATCH
    for (int k = 0; k < FILES; k++) watch_pulses[k].delete();
    watch_takes = 0;
    watch_child = target;

    // Each file withholds for 10 cycles, twice running, one word at a time
    for (int j = 0; j < 8 && j < words; j++) begin
      for (int k = 0; k < FILES; k++) credit_plan[target][k].push_back((k == (j / 2) % FILES) ? 10 : 0);
      shot_q[target].push_back({1'b1, 5'd0});
      wait_rows_quiet(100, what);
      wait_cycles(8);
    end

    // Back to back and out of step: file 0 returns all four words before file 1 returns the first
    late = '{'{0, 6, 0, 0}, '{0, 0, 9, 0}, '{0, 0, 0, 0}, '{0, 0, 0, 12}};
    for (int j = 8; j < words; j++) begin
      for (int k = 0; k < FILES; k++) credit_plan[target][k].push_back(late[j - 8][k]);
      shot_q[target].push_back({1'b1, 5'd0});
    end
    wait_rows_quiet(100, what);
    wait_cycles(10);
    if (watch_words() != words || watch_freed() != words || watch_takes != words) begin
      fail($sformatf("%s: %0d words returned, %0d lines freed and %0d taken, expected %0d each", what,
                     watch_words(), watch_freed(), watch_takes, words));
    end
    $display("%s: %0d lines freed, gbuf_ready %0d edges after each last credit was registered", what,
             watch_freed(), CREDIT_TO_READY_EDGES);
    watch_child = -1;
  endtask

  // ===========================================================================
  // RUN START
  // ===========================================================================

  task automatic start_run();
    logic [31:0] data;
    int waited;

    // Hold both resets from time zero
    wait_cycles(4);
    @(negedge ctrl_clk);
    repeat (6) @(negedge ctrl_clk);
    if (ctrl_ack !== 1'b0 || ctrl_rdata !== '0) fail("ctrl_ack or ctrl_rdata not low in control reset");
    ctrl_rst_n = 1'b1;

    waited = 0;
    while (pin_low || resetting || gbuf_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > 300) fatal("gbuf_ready did not rise after the first reset");
    end

    // Depth from CONFIG
    reg_read(REG_CONFIG, data);
    depth = int'(data[7:0]);
    if (data[15:8] != 8'(PE_CREDITS) || data[31:16] != '0) begin
      fail($sformatf("CONFIG read %h, expected %0d credits and upper bits 0", data, PE_CREDITS));
    end
`ifdef CHILD_DEPTH_ENTRIES
    if (depth != `CHILD_DEPTH_ENTRIES) fail($sformatf("CONFIG depth %0d, define gives %0d", depth, `CHILD_DEPTH_ENTRIES));
`endif
    if (depth < 12 || depth > 30) fatal($sformatf("CONFIG depth %0d outside 12 to 30", depth));
    $display("run %s: depth %0d, clk %0.4f ns, ctrl_clk %0.2f ns phase %0.2f ns", test_name, depth,
             clk_period, ctrl_period, ctrl_phase);
  endtask

  task automatic end_run(string what);
    drain_all(8000, what);
    status_check(what);
    error_check(what);
    if (spurious_sent > 0) $display("spurious credit pulses sent: %0d", spurious_sent);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // ===========================================================================
  // RUNS
  // ===========================================================================

  // Sustained traffic, then the three fixed latencies
  task automatic run_workload();
    real fills;
    real drains;
    real reads;
    int latency;
    int worst;
    int unsigned first_fill;
    int unsigned shrink_edge;

    // STEADY STATE
    credits_all(0, 0);
    rows_all(READ_STREAM, 100);
    gbuf_set(1'b1, MASK_ALL, 0, 0, -1);
    wait_cycles(300);
    measure_window(2000);
    fills = window_fills();
    drains = window_drains();
    reads = window_reads();
    $display("FIGURE fills_per_cycle %0.4f", fills);
    $display("FIGURE drains_per_cycle %0.4f", drains);
    $display("FIGURE child_reads_per_cycle %0.4f", reads);
    $display("FIGURE window_start_ns %0.3f", snap_time[0]);
    $display("FIGURE window_end_ns %0.3f", snap_time[1]);
    if (fills < 1.0) fail($sformatf("fill rate %0.4f below 1 line a cycle", fills));
    if (drains < 1.0) fail($sformatf("drain rate %0.4f below 1 line a cycle", drains));
    if (reads < 32.0) fail($sformatf("child read rate %0.4f below 32 words a cycle", reads));
    drain_all(4000, "steady state");
    status_check("after the steady state");

    // PARENT TO CHILD
    shot_all(0, 1'b0);
    wait_cycles(20);
    first_fill = fills_booked;
    gbuf_set(1'b1, MASK_ALL, 0, 0, 1);
    wait_answers(200, "parent to child");
    worst = 0;
    for (int c = 0; c < CHILDREN; c++) begin
      latency = int'(last_word_cycle[c]) - int'(last_fill_edge) - 5;
      if (latency > worst) worst = latency;
    end
    $display("FIGURE parent_to_child_cycles %0d", worst);
    if (worst > PARENT_TO_CHILD_LIMIT) fail($sformatf("parent to child %0d cycles, limit %0d", worst, PARENT_TO_CHILD_LIMIT));
    if (worst != PARENT_TO_CHILD_EDGES) fail($sformatf("parent to child %0d cycles, edge table gives %0d", worst, PARENT_TO_CHILD_EDGES));

    // CHILD READ
    wait_cycles(10);
    shot_all(0, 1'b0);
    wait_answers(100, "child read");
    worst = 0;
    for (int c = 0; c < CHILDREN; c++) begin
      latency = int'(last_word_cycle[c]) - int'(last_taken_edge[c]);
      if (latency > worst) worst = latency;
    end
    $display("FIGURE child_read_latency_cycles %0d", worst);
    if (worst > CHILD_READ_LIMIT) fail($sformatf("child read %0d cycles, limit %0d", worst, CHILD_READ_LIMIT));
    if (worst != CHILD_READ_EDGES) fail($sformatf("child read %0d cycles, edge table gives %0d", worst, CHILD_READ_EDGES));

    // SHRINK TO FREE
    gbuf_set(1'b1, MASK_ALL, 0, 0, LINES);
    while (fills_booked - first_fill < LINES) @(posedge clk);
    wait_cycles(40);
    if (gbuf_ready !== 1'b0) fail("gbuf_ready high with 1,024 lines held");
    status_check("parent full");
    wait_cycles(10);
    ready_watch = 1'b1;
    shot_all(0, 1'b1);
    wait_answers(100, "shrink to free");
    shrink_edge = 0;
    for (int c = 0; c < CHILDREN; c++) begin
      if (last_taken_edge[c] > shrink_edge) shrink_edge = last_taken_edge[c];
    end
    while (ready_watch) begin
      @(posedge clk);
      if (cycle > shrink_edge + 100) fatal("gbuf_ready did not rise after the shrink");
    end
    latency = int'(ready_rise_cycle) - int'(shrink_edge);
    $display("FIGURE shrink_to_free_cycles %0d", latency);
    if (latency > SHRINK_TO_FREE_LIMIT) fail($sformatf("shrink to free %0d cycles, limit %0d", latency, SHRINK_TO_FREE_LIMIT));
    if (latency != SHRINK_TO_FREE_EDGES) fail($sformatf("shrink to free %0d cycles, edge table gives %0d", latency, SHRINK_TO_FREE_EDGES));
    end_run("workload");
  endtask

  // Mask patterns, every row checked
  task automatic run_masks();
    int patterns [5];
    patterns = '{MASK_ROTATE, MASK_ONE_RANDOM, MASK_ALTERNATE, MASK_RANDOM, MASK_RANDOM};
    credits_all(0, 2);
    rows_all(READ_STREAM, 100);
    for (int p = 0; p < 5; p++) begin
      gbuf_set(1'b1, patterns[p], 0, p % 2, -1);
      if (p == 4) offer_zero_pct = 10;
      wait_cycles(500);
      pause_check($sformatf("mask pattern %0d", p));
    end

    // Zero masks only
    gbuf_set(1'b1, MASK_ZERO, 0, 0, 200);
    wait_cycles(250);
    drain_all(3000, "mask patterns");
    status_check("after mask patterns");
    error_check("after zero masks");

    // Zero masks keep coming through the clearing write
    gbuf_set(1'b1, MASK_ZERO, 0, 0, -1);
    wait_cycles(20);
    error_clear(4'b0001);
    wait_cycles(20);
    error_check("zero masks during the clear");
    offer_on = 1'b0;
    wait_cycles(20);
    error_clear(4'b0001);
    error_check("zero mask bit cleared");

    // Single tiles with the other rows reading
    rows_all(READ_RANDOM, 100);
    shrink_pct = 60;
    for (int t = 0; t < TILES; t++) begin
      gbuf_set(1'b1, MASK_ONE_RANDOM, 0, 0, 30);
      wait_cycles(40);
    end
    end_run("masks");
  endtask

  // Slow, stalled and windowed rows with delayed credits
  task automatic run_rows();
    credits_all(0, 6);
    rows_all(READ_STREAM, 100);
    gbuf_set(1'b1, MASK_ALL, 0, 0, -1);
    wait_cycles(1000);
    pause_check("delayed credits");

    // Reads through a window
    credits_all(0, 3);
    rows_all(READ_WINDOW, 100);
    gbuf_set(1'b1, MASK_RANDOM, 0, 1, -1);
    wait_cycles(600);
    pause_check("window reads");
    wait_cycles(600);
    pause_check("window reads");

    // Slow and stalled rows
    credits_all(0, 6);
    rows_all(READ_RANDOM, 100);
    shrink_pct = 50;
    out_of_range_pct = 5;
    for (int c = 0; c < CHILDREN; c++) begin
      req_pct[c] = $urandom_range(100, 30);
      burst_pct[c] = (c % 3 == 0) ? 2 : 0;
      credit_max[c] = $urandom_range(6, 0);
    end
    gbuf_set(1'b1, MASK_RANDOM, 0, 2, -1);
    wait_cycles(1200);
    pause_check("slow rows");
    drain_all(4000, "slow rows");
    status_check("after slow rows");

    // Out-of-range offsets move no head
    gbuf_set(1'b1, MASK_ALL, 0, 0, 4);
    wait_cycles(20);
    shot_all(depth, 1'b1);
    shot_all(MAX_OFFSET, 1'b1);
    shot_all(0, 1'b0);
    shot_all(MAX_OFFSET, 1'b0);
    shot_all(1, 1'b1);
    shot_all(0, 1'b1);
    wait_answers(200, "out-of-range offsets");
    wait_cycles(20);
    error_check("out-of-range offsets");
    if (err_sure[ERR_OFFSET] !== 1'b1) fail("no out-of-range request was answered");
    error_clear(4'b1000);
    error_check("offset bit cleared");
    end_run("rows");
  endtask

  // One tile's rows stall and resume under continuous fill
  task automatic run_drain_stall();
    real fills;
    real least;
    logic [31:0] data;
    credits_all(0, 0);
    rows_all(READ_STREAM, 100);
    gbuf_set(1'b1, MASK_ALL, 0, 0, -1);
    wait_cycles(200);
    least = 2.0;
    for (int pattern = 0; pattern < 4; pattern++) begin
      for (int r = 0; r < ROWS; r++) begin
        case (pattern)
          0: begin stall_period[r] = 2; stall_length[r] = 1; end
          1: begin stall_period[r] = 10; stall_length[r] = 5; end
          2: begin stall_period[r] = 7; stall_length[r] = 2 + r % 3; end
          default: begin stall_period[r] = 3; stall_length[r] = 2; end
        endcase
      end
      if (pattern < 3) begin
        measure_window(400);
        fills = window_fills();
        $display("drain stall pattern %0d: fills a cycle %0.4f, drains a cycle %0.4f", pattern, fills, window_drains());
        if (fills < least) least = fills;
        if (fills < 1.0) fail($sformatf("fill rate %0.4f with the drain stalling (pattern %0d)", fills, pattern));
      end else begin
        // Until the parent is full
        wait_cycles(1200);
        reg_read(REG_STATUS, data);
        $display("drain stall pattern %0d: %0d lines held, gbuf_ready %b", pattern, data[26:16], gbuf_ready);
        pause_check("drain stall with the parent full");
      end
    end
    $display("FIGURE drain_stall_fills_per_cycle %0.4f", least);
    rows_all(READ_STREAM, 100);
    wait_cycles(300);
    end_run("drain_stall");
  endtask

  // One-hot lines, every row far ahead of its head, no shrink
  task automatic run_unicast_window();
    int offsets [2];
    offsets[0] = smaller(8, depth - 1);
    offsets[1] = depth - 1;
    credits_all(0, 1);
    for (int phase = 0; phase < 2; phase++) begin
      rows_all(READ_IDLE, 0);
      gbuf_set(1'b1, MASK_ROTATE, 0, 0, -1);
      offer_next_tile = 0;
      shot_all(offsets[phase], 1'b0);
      wait_answers(TILES * depth * 4 + 400, $sformatf("unicast window at offset %0d", offsets[phase]));
      $display("unicast window at offset %0d answered, %0d lines taken", offsets[phase], fills_booked);
      rows_all(READ_STREAM, 100);
      wait_cycles(300);
      drain_all(4000, "unicast window");
      status_check("after the unicast window");
    end

    // Mixed offsets with the lines arriving one tile at a time
    gbuf_set(1'b1, MASK_ROTATE, 0, 1, -1);
    rows_all(READ_WINDOW, 100);
    wait_cycles(800);
    end_run("unicast_window");
  endtask

  // Core reset alone, long and one cycle, in mid-traffic
  task automatic run_core_reset();
    logic [31:0] data;
    int lengths [4];
    int waited;
    lengths = '{20, 1, 1, 3};
    for (int round = 0; round < 4; round++) begin
      credits_all(0, 4);
      rows_all(READ_RANDOM, 100);
      shrink_pct = 60;
      out_of_range_pct = 2;
      gbuf_set(1'b1, MASK_RANDOM, 0, 1, -1);
      offer_zero_pct = 5;
      wait_cycles(300 + 37 * round);
      if (round == 0) begin
        reg_write(REG_MODE, 32'h0);
        reg_write(REG_MODE, 32'h1);
      end

      // Out-of-range reads are served without a fill, so none may meet the credit pulses below
      out_of_range_pct = 0;
      wait_cycles(20);
      reset_request = lengths[round];
      @(posedge clk);
      while (resetting) @(posedge clk);

      // Every port busy in the first cycle after the reset
      rows_all(READ_IDLE, 0);
      shot_all(0, 1'b0);
      credits_all(0, 0);
      gbuf_set(1'b1, MASK_ALL, 0, 0, -1);
      while (pin_low) @(posedge clk);
      fork
        begin
          reg_read(REG_ERROR, data);
          if (data !== '0) fail($sformatf("ERROR read %h in the first access after the core reset", data));
        end
        begin
          credit_blast = 1'b1;
          waited = 0;
          while (pe_rd_ready !== '1 && waited < 100) begin
            @(posedge clk);
            waited++;
          end
          @(posedge clk);
          credit_blast = 1'b0;
          if (waited >= 100) fail("pe_rd_ready not high after the core reset");
        end
      join
      reg_expect(REG_MODE, 32'h1, "MODE after the core reset");
      wait_answers(200, "first requests after the core reset");
      credit_limit_check("credits after the core reset");

      // Gaps of 1 to 3 cycles into the empty parent
      drain_all(3000, "after the core reset");
      status_check("after the core reset");
      gbuf_set(1'b1, MASK_RANDOM, 1, 3, 300);
      rows_all(READ_RANDOM, 100);
      wait_cycles(400);
      drain_all(3000, "fill after the core reset");
      status_check("fill after the core reset");
    end
    end_run("core_reset");
  endtask

  // Control reset alone, at each phase of an access, with traffic running
  task automatic run_ctrl_reset();
    logic [31:0] data;
    int unsigned fills_before;
    int config_value;
    credits_all(0, 3);
    rows_all(READ_RANDOM, 100);
    shrink_pct = 60;
    gbuf_set(1'b1, MASK_RANDOM, 0, 1, -1);
    offer_zero_pct = 3;
    config_value = {16'd0, 8'(PE_CREDITS), 8'(depth)};
    wait_cycles(200);

    for (int phase = 0; phase < 5; phase++) begin
      // Side-effect-free access in progress
      case (phase)
        0: ;
        1: ctrl_raise(1'b0, REG_CONFIG, '0);
        2: begin
          ctrl_raise(1'b0, REG_CONFIG, '0);
          ctrl_wait_ack(data);
        end
        3: begin
          ctrl_raise(1'b1, REG_MODE, 32'h1);
          ctrl_wait_ack(data);
          @(negedge ctrl_clk);
          ctrl_req = 1'b0;
        end
        default: begin
          ctrl_raise(1'b1, REG_ERROR, 32'h0);
          repeat (2) @(negedge ctrl_clk);
        end
      endcase
      fills_before = fills_booked;

      // Control reset
      @(negedge ctrl_clk);
      ctrl_rst_n = 1'b0;
      ctrl_req = 1'b0;
      for (int i = 0; i < 3 + phase; i++) begin
        @(negedge ctrl_clk);
        if (i >= 2 && (ctrl_ack !== 1'b0 || ctrl_rdata !== '0)) begin
          fail($sformatf("ctrl_ack %b ctrl_rdata %h in control reset", ctrl_ack, ctrl_rdata));
        end
      end
      ctrl_rst_n = 1'b1;

      // First access right after it, to another register than the abandoned one
      reg_expect(REG_MODE, 32'h1, $sformatf("first read after control reset %0d", phase));
      if (fills_booked == fills_before) fail("traffic stopped during the control reset");
      reg_expect(REG_CONFIG, config_value, "CONFIG after control reset");
      wait_cycles(50 + 13 * phase);
    end

    // Core registers kept
    offer_on = 1'b0;
    wait_cycles(50);
    error_check("after control resets");
    error_clear(4'b1111);
    error_check("after clearing");
    reg_write(REG_MODE, 32'h0);
    @(negedge ctrl_clk);
    ctrl_rst_n = 1'b0;
    repeat (4) @(negedge ctrl_clk);
    ctrl_rst_n = 1'b1;
    reg_expect(REG_MODE, 32'h0, "MODE kept over a control reset");
    reg_write(REG_MODE, 32'h1);
    gbuf_set(1'b1, MASK_RANDOM, 0, 1, 400);
    wait_cycles(500);
    end_run("ctrl_reset");
  endtask

  // Core reset at each phase of a control access
  task automatic run_ctrl_core_reset();
    logic [31:0] data;
    logic acked;
    logic [31:0] mode;
    int delays [13];
    delays = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 13, 17, 22};

    // Read acknowledged before the core reset
    reg_write(REG_MODE, 32'h0);
    ctrl_raise(1'b0, REG_MODE, '0);
    ctrl_wait_ack(data);
    if (data !== 32'h0) fail($sformatf("MODE read %h before the core reset, expected 0", data));
    reset_request = 12;
    for (int i = 0; i < 8; i++) begin
      @(negedge ctrl_clk);
      if (ctrl_ack !== 1'b1 || ctrl_rdata !== 32'h0) begin
        fail($sformatf("acknowledged read changed in the core reset: ctrl_ack %b ctrl_rdata %h", ctrl_ack, ctrl_rdata));
      end
    end
    ctrl_release();
    while (resetting || pin_low) @(posedge clk);
    reg_expect(REG_MODE, 32'h1, "MODE after the core reset");

    // Write acknowledged before the core reset is then cleared
    ctrl_raise(1'b1, REG_MODE, 32'h0);
    ctrl_wait_ack(data);
    reset_request = 4;
    ctrl_release();
    while (resetting || pin_low) @(posedge clk);
    reg_expect(REG_MODE, 32'h1, "acknowledged write cleared by the core reset");

    // Access raised inside the core reset waits for its end
    reset_request = 30;
    wait_cycles(12);
    ctrl_raise(1'b1, REG_MODE, 32'h0);
    while (pin_low) begin
      @(posedge clk);
      if (ctrl_ack === 1'b1) fail("ctrl_ack rose while the core was in reset");
    end
    ctrl_wait_ack(data);
    ctrl_release();
    reg_expect(REG_MODE, 32'h0, "write performed after the core reset");
    reset_request = 16;
    wait_cycles(12);
    ctrl_raise(1'b0, REG_MODE, '0);
    ctrl_wait_ack(data);
    ctrl_release();
    if (data !== 32'h1) fail($sformatf("read raised in the core reset gave MODE %h, expected 1", data));

    // Every phase in between: one of the two outcomes
    foreach (delays[i]) begin
      int delay;
      delay = delays[i];
      reg_write(REG_MODE, 32'h1);
      ctrl_raise(1'b1, REG_MODE, 32'h0);
      wait_cycles(delay);
      acked = (ctrl_ack === 1'b1);
      reset_request = 1 + delay % 3;
      ctrl_wait_ack(data);
      ctrl_release();
      while (resetting || pin_low) @(posedge clk);
      reg_read(REG_MODE, mode);
      if (mode !== 32'h0 && mode !== 32'h1) fail($sformatf("MODE read %h after a write met a core reset", mode));
      if (acked && mode !== 32'h1) fail("write acknowledged before the core reset survived it");

      // Reads see the old value or the reset value
      reg_write(REG_MODE, 32'h0);
      ctrl_raise(1'b0, REG_MODE, '0);
      wait_cycles(delay);
      acked = (ctrl_ack === 1'b1);
      reset_request = 2;
      ctrl_wait_ack(data);
      ctrl_release();
      if (data !== 32'h0 && data !== 32'h1) fail($sformatf("MODE read %h across a core reset", data));
      if (acked && data !== 32'h0) fail("read acknowledged before the core reset changed its data");
      while (resetting || pin_low) @(posedge clk);
    end

    // Traffic after it all
    reg_write(REG_MODE, 32'h1);
    credits_all(0, 2);
    rows_all(READ_RANDOM, 100);
    shrink_pct = 60;
    gbuf_set(1'b1, MASK_RANDOM, 0, 1, 600);
    wait_cycles(700);
    end_run("ctrl_core_reset");
  endtask

  // One March with the fill offered throughout, refused writes on the first
  task automatic march_once(logic first, logic [7:0] failing = 8'h00, logic [63:0] fail_words = '0);
    logic [31:0] data;
    int unsigned start_cycle;
    int waited;
    expect_fill_closed = 1'b1;
    expect_no_words = 1'b1;
    start_cycle = cycle;
    reg_write(REG_MARCH, 32'h1);
    reg_read(REG_STATUS, data);
    if (data[1] !== 1'b1 || data[2] !== 1'b0) fail($sformatf("STATUS %h while the March runs", data));
    if (first) begin
      reg_write(REG_MODE, 32'h1);
      err_event(ERR_ENABLE);
      reg_expect(REG_MODE, 32'h0, "MODE after an enable during the March");
      reg_write(REG_MARCH, 32'h1);
      err_event(ERR_MARCH);
      error_check("enable and start during the March");
    end
    waited = 0;
    do begin
      reg_read(REG_STATUS, data);
      waited++;
      if (waited > 200) fatal("March did not finish");
    end while (data[1] !== 1'b0);
    $display("March done within %0d cycles of its start", cycle - start_cycle);

    // Six passes over 256 words, even with each read folded into its write
    if (cycle - start_cycle < 6 * 256) fail($sformatf("March over within %0d cycles, shorter than 1,536", cycle - start_cycle));
    if (data[3:0] !== {failing == 8'h00, 3'b101} || data[26:16] !== '0) fail($sformatf("STATUS %h after the March", data));
    reg_expect(REG_MARCH_FAIL, {24'd0, failing}, "MARCH_FAIL");
    // One line for each macro, as the control port reads it
    for (int m = 0; m < 8; m++) begin
      logic [31:0] expected;
      expected = failing[m] ? {1'b1, 23'd0, fail_words[8 * m +: 8]} : 32'h0;
      reg_read(REG_FAIL_ADDR + 6'(m), data);
      if (data !== expected) begin
        fail($sformatf("FAIL_ADDR of macro %0d after the March: %h, expected %h", m, data, expected));
      end else if (failing[m]) begin
        $display("march: u_sram_%0d marched, reported failing first at word %0d as planted", m, data[7:0]);
      end else begin
        $display("march: u_sram_%0d marched and passed", m);
      end
    end
    expect_fill_closed = 1'b0;
    expect_no_words = 1'b0;
  endtask

  // Register map, refused starts and a full March
  task automatic run_march();
    logic [31:0] data;
    int waited;
    int config_value;
    config_value = {16'd0, 8'(PE_CREDITS), 8'(depth)};

    // RESET VALUES
    reg_expect(REG_MODE, 32'h1, "MODE reset");
    reg_expect(REG_STATUS, 32'h1, "STATUS reset");
    reg_expect(REG_ERROR, 32'h0, "ERROR reset");
    reg_expect(REG_MARCH, 32'h0, "MARCH reset");
    reg_expect(REG_MARCH_FAIL, 32'h0, "MARCH_FAIL reset");
    reg_expect(REG_CONFIG, config_value, "CONFIG");
    for (int m = 0; m < 8; m++) reg_expect(REG_FAIL_ADDR + 6'(m), 32'h0, "FAIL_ADDR reset");
    reg_expect(6'h06, 32'h0, "unmapped 0x06");
    reg_expect(6'h07, 32'h0, "unmapped 0x07");
    for (int a = 16; a < 64; a += 7) reg_expect(6'(a), 32'h0, "unmapped address");

    // Writes to read-only and unmapped addresses
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_CONFIG, 32'h0);
    reg_write(REG_MARCH_FAIL, 32'hFF);
    reg_write(6'h06, 32'hFFFF_FFFF);
    reg_write(6'h3F, 32'hFFFF_FFFF);
    reg_write(REG_FAIL_ADDR + 6'd3, 32'hFFFF_FFFF);
    reg_expect(REG_STATUS, 32'h1, "STATUS after writes");
    reg_expect(REG_CONFIG, config_value, "CONFIG after writes");
    reg_expect(REG_FAIL_ADDR + 6'd3, 32'h0, "FAIL_ADDR after writes");
    reg_expect(6'h06, 32'h0, "unmapped 0x06 after writes");
    reg_write(REG_MODE, 32'hFFFF_FFFE);
    reg_expect(REG_MODE, 32'h0, "MODE with bit 0 low");
    reg_write(REG_MODE, 32'hFFFF_FFFF);
    reg_expect(REG_MODE, 32'h1, "MODE unlisted bits");
    reg_expect(REG_ERROR, 32'h0, "ERROR after writes");

    // Refused while traffic is enabled
    reg_write(REG_MARCH, 32'h1);
    err_event(ERR_MARCH);
    error_check("March start with traffic enabled");
    reg_read(REG_STATUS, data);
    if (data[3:1] !== 3'b000) fail($sformatf("STATUS %h after a refused start", data));

    // Refused while lines are held
    credits_all(0, 1);
    rows_all(READ_IDLE, 0);
    gbuf_set(1'b1, MASK_RANDOM, 0, 2, 10);
    wait_cycles(60);
    reg_write(REG_MODE, 32'h0);
    wait_cycles(20);
    error_clear(4'b0100);
    reg_write(REG_MARCH, 32'h1);
    err_event(ERR_MARCH);
    error_check("March start with lines held");
    status_check("lines held over a refused start");
    reg_write(REG_MODE, 32'h1);
    drain_all(2000, "lines held over a refused start");
    status_check("after the held lines");
    error_clear(4'b0100);

    // MARCH
    reg_write(REG_MODE, 32'h0);
    gbuf_set(1'b1, MASK_RANDOM, 1, 3, -1);
    wait_cycles(20);
    march_once(1'b1);

    // Fill into the empty parent after the March
    reg_write(REG_MODE, 32'h1);
    credits_all(0, 2);
    rows_all(READ_RANDOM, 100);
    shrink_pct = 60;
    wait_cycles(600);
    drain_all(3000, "fill after the March");
    status_check("after the March traffic");
    error_check("after the March traffic");
    error_clear(4'b0110);
    error_check("errors cleared");
    reg_read(REG_STATUS, data);
    if (data[3:2] !== 2'b11) fail($sformatf("STATUS %h lost the March result", data));

    // A second March clears march_done at its start
    reg_write(REG_MODE, 32'h0);
    gbuf_set(1'b1, MASK_ALL, 0, 0, -1);
    wait_cycles(20);
    march_once(1'b0);
    reg_write(REG_MODE, 32'h1);
    wait_cycles(200);
    end_run("march");
  endtask

  // March over cells that the memory model holds stuck, as its plusargs say
  task automatic run_march_fault();
    string instance_name;
    int word;
    int value;
    int macro;
    int first_one [8];
    int first_zero [8];
    logic [7:0] failing;
    logic [63:0] fail_words;
    for (int m = 0; m < 8; m++) begin
      first_one[m] = 256;
      first_zero[m] = 256;
    end

    // FAULTS
    for (int fault = 0; fault < 2; fault++) begin
      logic found;
      if (fault == 0) begin
        found = $value$plusargs("stuck_instance=%s", instance_name);
        if (!$value$plusargs("stuck_word=%d", word)) word = 0;
        if (!$value$plusargs("stuck_value=%d", value)) value = 0;
      end else begin
        found = $value$plusargs("stuck_instance_b=%s", instance_name);
        if (!$value$plusargs("stuck_word_b=%d", word)) word = 0;
        if (!$value$plusargs("stuck_value_b=%d", value)) value = 0;
      end
      if (!found && fault == 0) begin
        fatal("march_fault needs +stuck_instance=u_sram_M and the word, bit and value");
        return;
      end
      if (!found) continue;
      if (instance_name.len() != 8 || instance_name.substr(0, 6) != "u_sram_") begin
        fatal($sformatf("no macro named %s", instance_name));
        return;
      end
      macro = instance_name.substr(7, 7).atoi();
      if (macro > 7 || word < 0 || word > 255) begin
        fatal($sformatf("fault %s word %0d is outside the parent", instance_name, word));
        return;
      end

      // The r0 pass up finds a stuck 1 first, the r1 pass up a stuck 0
      if (value != 0 && word < first_one[macro]) first_one[macro] = word;
      if (value == 0 && word < first_zero[macro]) first_zero[macro] = word;
    end
    // With +stuck_each=1 the memory model plants a cell of its own in every
    // macro that no name picks: word 36*M + 3, stuck at M mod 2
    if ($value$plusargs("stuck_each=%d", value) && value != 0) begin
      for (int m = 0; m < 8; m++) begin
        if (first_one[m] == 256 && first_zero[m] == 256) begin
          word = 36 * m + 3;
          if (m % 2 != 0) first_one[m] = word;
          else first_zero[m] = word;
        end
      end
    end
    failing = '0;
    fail_words = '0;
    for (int m = 0; m < 8; m++) begin
      word = (first_one[m] < 256) ? first_one[m] : first_zero[m];
      if (word < 256) begin
        failing[m] = 1'b1;
        fail_words[8 * m +: 8] = 8'(word);
      end
    end
    $display("March expected to fail on macros %b, words %h", failing, fail_words);

    // MARCH
    // No line is offered, since the stuck cells would corrupt traffic after it.
    reg_write(REG_MODE, 32'h0);
    wait_cycles(20);
    march_once(1'b0, failing, fail_words);
    end_run("march_fault");
  endtask

  // Traffic switched off and on mid-stream, credit semantics
  task automatic run_modes();
    logic [31:0] data;
    int unsigned seen [CHILDREN];
    logic moved;

    // Four credits after reset and never more
    for (int round = 0; round < 2; round++) begin
      credit_limit_check($sformatf("credits round %0d", round));
      drain_all(1000, "credit check");
      spurious_pct = 30;
      wait_cycles(40);
      spurious_pct = 0;
      wait_cycles(10);
    end

    // MODE mid-stream
    credits_all(0, 2);
    rows_all(READ_STREAM, 70);
    gbuf_set(1'b1, MASK_ALL, 0, 0, -1);
    for (int round = 0; round < 3; round++) begin
      wait_cycles(300);
      reg_write(REG_MODE, 32'h0);
      wait_cycles(60);
      expect_fill_closed = 1'b1;
      for (int c = 0; c < CHILDREN; c++) seen[c] = words_seen[c];
      wait_cycles(150);
      moved = 1'b0;
      for (int c = 0; c < CHILDREN; c++) if (words_seen[c] != seen[c]) moved = 1'b1;
      if (moved) fail("words still arrive long after traffic was disabled");
      reg_expect(REG_MODE, 32'h0, "MODE disabled");
      if (all_credits_home()) status_check("traffic disabled");
      reg_read(REG_STATUS, data);
      if (data[26:16] == 0) fail("no line held while traffic is disabled");
      expect_fill_closed = 1'b0;
      reg_write(REG_MODE, 32'h1);
      if (round == 2) begin
        reg_write(REG_MODE, 32'h0);
        reg_write(REG_MODE, 32'h1);
      end
    end
    rows_all(READ_RANDOM, 100);
    shrink_pct = 50;
    wait_cycles(400);
    reg_expect(REG_CONFIG, {16'd0, 8'(PE_CREDITS), 8'(depth)}, "CONFIG");

    // RELEASE WITH CREDITS WITHHELD
    drain_all(4000, "before the release checks");
    credits_all(0, 0);
    gbuf_set(1'b1, MASK_ALL, 0, 0, -1);
    while (expected_held() < LINES) @(posedge clk);
    wait_cycles(40);
    status_check("parent full for the release checks");
    for (int row = 0; row < ROWS; row++) release_check(row);
    end_run("modes");
  endtask

  // Everything random
  task automatic run_random();
    int phases;
    phases = 8;
    for (int phase = 0; phase < phases; phase++) begin
      gbuf_set(1'b1, $urandom_range(MASK_RANDOM, MASK_ALL), 0, $urandom_range(3), -1);
      offer_zero_pct = $urandom_range(3);
      out_of_range_pct = $urandom_range(4);
      shrink_pct = $urandom_range(90, 30);
      for (int c = 0; c < CHILDREN; c++) begin
        req_mode[c] = $urandom_range(READ_WINDOW, READ_STREAM);
        req_pct[c] = $urandom_range(100, 20);
        stall_period[c] = 0;
        stall_length[c] = 0;
        burst_pct[c] = $urandom_range(3) == 0 ? 2 : 0;
        window_step[c] = 0;
        credit_min[c] = 0;
        credit_max[c] = $urandom_range(6);
      end
      wait_cycles(600);
      pause_check($sformatf("random phase %0d", phase));
      if (phase == phases / 2) begin
        drain_all(6000, "random traffic");
        status_check("random traffic");
        error_check("random traffic");
        error_clear(4'b1001);
      end
    end
    end_run("random");
  endtask

  // ===========================================================================
  // MAIN
  // ===========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_cycles=%d", watchdog_cycles)) watchdog_cycles = 30000;
    void'($urandom(seed));

    // Idle inputs and both resets from time zero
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

    cycle = 0;
    depth = 24;
    errors = 0;
    reset_request = 0;
    pin_low = 1'b1;
    low_left = 20;
    reset_fall = 0;
    reset_rise = 0;
    resetting = 1'b1;
    judge = 1'b0;
    credit_blast = 1'b0;
    offer_on = 1'b0;
    offer_busy = 1'b0;
    offer_booked = 1'b0;
    offer_gap_min = 0;
    offer_gap_max = 0;
    offer_gap_left = 0;
    offer_mask_mode = MASK_ALL;
    offer_zero_pct = 0;
    offer_next_tile = 0;
    offer_lines_left = 0;
    offer_data = '0;
    offer_mask = '0;
    fills_booked = 0;
    last_fill_edge = 0;
    expect_fill_closed = 1'b0;
    expect_no_words = 1'b0;
    out_of_range_pct = 0;
    shrink_pct = 50;
    spurious_pct = 0;
    spurious_sent = 0;
    err_clearing = 1'b0;
    window_start = '1;
    window_end = '1;
    ready_watch = 1'b0;
    ready_rise_cycle = 0;
    watch_child = -1;
    watch_takes = 0;
    for (int c = 0; c < CHILDREN; c++) begin
      words_seen[c] = 0;
      last_word_cycle[c] = 0;
      last_taken_edge[c] = 0;
      req_offset[c] = '0;
      req_shrink[c] = 1'b0;
      window_size[c] = 0;
    end
    clear_model();
    rows_all(READ_IDLE, 0);
    credits_all(0, 0);

    start_run();
    case (test_name)
      "workload": run_workload();
      "masks": run_masks();
      "rows": run_rows();
      "drain_stall": run_drain_stall();
      "unicast_window": run_unicast_window();
      "core_reset": run_core_reset();
      "ctrl_reset": run_ctrl_reset();
      "ctrl_core_reset": run_ctrl_core_reset();
      "march": run_march();
      "march_fault": run_march_fault();
      "modes": run_modes();
      "random": run_random();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
