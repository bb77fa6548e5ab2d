--- tb/operand_buffet_tb.sv
+++ tb/operand_buffet_tb.sv
@@ -112,8 +112,15 @@
   int depth;
   int errors;
 
+  // Clock control: the generators read the periods every half period, clk is
+  // held low while clk_stop is set, and its next rising edge waits until
+  // clk_rise_at (ns) when that time lies ahead.
+  logic clk_stop = 1'b0;
+  real clk_rise_at = 0.0;
+
   function automatic real default_ctrl_phase(string name);
     if (name == "ctrl_reset") return 0.9;
+    if (name == "ctrl_ratio") return 0.9;
     if (name == "ctrl_core_reset") return 3.7;
     if (name == "core_reset") return 2.3;
     if (name == "march") return 1.6;
@@ -127,7 +134,11 @@
     if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.6896;
     forever begin
       #(clk_period / 2.0);
-      clk = ~clk;
+      if (clk_rise_at > $realtime) #(clk_rise_at - $realtime);
+      while (clk_stop) @(clk_stop);
+      clk = 1'b1;
+      #(clk_period / 2.0);
+      clk = 1'b0;
     end
   end
 
@@ -1344,7 +1355,630 @@
     end_run("core_reset");
   endtask
 
-  // Control reset alone, at each phase of an access, with traffic running
+  // ===========================================================================
+  // CONTROL RESET AT CLOCK RATIOS
+  // ===========================================================================
+
+  // A control reset cuts an access A short at a planned cycle of its crossing
+  // into clk, and an access B is raised in the first ctrl_clk cycle after the
+  // reset pin rises. The port resets at the third ctrl_clk rising edge after
+  // the pin falls (two synchronizer flops, then the state register), which
+  // drops the request toward clk. Every event is planned from one ctrl_clk
+  // falling edge, with Tc the ctrl_clk period and Tk the clk period:
+  //   N0  A raised (a falling edge)
+  //   S   N0 + 1.5 Tc, A accepted, its request rises toward clk
+  //   D   S + m Tc, the request drops
+  //   c1  S + phase, the first clk rising edge after S, then one every Tk
+  // Crossing cycles by the clk edges in (S, D): 0 none (first synchronizer
+  // stage still low), 1 one (first stage high), 2 two (request_sync high, the
+  // access due at the next edge), 3 three (the access performed at the last
+  // one), 4 the core acknowledged and ctrl_ack is not yet up, 5 ctrl_ack was up.
+
+  localparam int RATIO_HALF = 0;              // clk 10 ns, ctrl_clk 5 ns
+  localparam int RATIO_ONE = 1;               // both 5 ns at a fixed phase
+  localparam int RATIO_FUNC = 2;              // clk 0.6896 ns, ctrl_clk 5 ns
+  localparam int RATIO_STOPPED = 3;           // clk 0.6896 ns, held low through the reset
+  localparam real RATIO_CLK_FUNC = 0.6896;
+  localparam real RATIO_ONE_PHASE = 1.7;      // ns from a ctrl_clk rising edge to a clk rising edge
+  localparam int RATIO_CASE_CYCLES = 6000;    // clk cycles that one case may take
+  localparam int RATIO_MARCH_CYCLES = 2600;   // a March takes longer than this
+
+  function automatic string ratio_name(int ratio);
+    case (ratio)
+      RATIO_HALF: return "0.5";
+      RATIO_ONE: return "1";
+      RATIO_FUNC: return "7.25";
+      default: return "stopped";
+    endcase
+  endfunction
+
+  function automatic string crossing_name(int crossing);
+    case (crossing)
+      0: return "before_stage1";
+      1: return "after_stage1";
+      2: return "after_stage2";
+      3: return "access_cycle";
+      4: return "ack_pending";
+      default: return "after_ack";
+    endcase
+  endfunction
+
+  task automatic wait_until(real when);
+    if (when > $realtime) #(when - $realtime);
+  endtask
+
+  // Drop edge m, clk phase and clk stop (rising edges before it, -1 for none)
+  // of one case; 0 when no phase reaches the crossing cycle at this ratio
+  function automatic logic ratio_plan(input int ratio, input int crossing, input real tc, input real tk,
+                                      output int m, output real phase, output int stop_edges);
+    m = 1;
+    phase = 0.0;
+    stop_edges = -1;
+    case (ratio)
+      RATIO_HALF: begin
+        // One clk edge for two ctrl_clk edges, 2 ns or 3 ns from the drop
+        phase = (crossing == 0) ? 7.0 : 2.0;
+        case (crossing)
+          0, 1: m = 1;
+          2: m = 3;
+          3: m = 5;
+          4: m = 7;        // the acknowledge is in the ctrl_clk synchronizer
+          default: m = 8;  // one cycle after ctrl_ack rose
+        endcase
+      end
+      RATIO_ONE: begin
+        // A clk edge falls in every ctrl_clk cycle, so the first stage has always sampled
+        if (crossing == 0) return 1'b0;
+        phase = RATIO_ONE_PHASE;
+        m = (crossing == 5) ? 6 : crossing;
+      end
+      RATIO_FUNC: begin
+        // clk held low until the planned phase, so the drop lands half a clk period from an edge
+        case (crossing)
+          0: phase = tc + tk / 2.0;
+          1, 2, 3: phase = tc - tk / 2.0 - (crossing - 1) * tk;
+          4: begin m = 2; phase = 0.25; end
+          default: begin m = 4; phase = 0.45; end
+        endcase
+      end
+      default: begin
+        phase = 0.3;
+        m = (crossing == 5) ? 4 : 1;
+        stop_edges = (crossing >= 4) ? 5 : crossing;
+      end
+    endcase
+    return 1'b1;
+  endfunction
+
+  // ERROR.zero_mask from a line with no destination and ERROR.march_refused
+  // from a start with traffic enabled, then traffic disabled again
+  task automatic ratio_error_preset(string what);
+    int unsigned fills;
+    int waited;
+    reg_write(REG_MODE, 32'h1);
+    reg_write(REG_MARCH, 32'h1);
+    err_event(ERR_MARCH);
+    fills = fills_booked;
+    gbuf_set(1'b1, MASK_ZERO, 0, 0, 1);
+    waited = 0;
+    while (fills_booked == fills) begin
+      @(posedge clk);
+      waited++;
+      if (waited > 200) fatal($sformatf("%s: the line with no destination was not taken", what));
+    end
+    offer_on = 1'b0;
+    wait_cycles(20);
+    reg_write(REG_MODE, 32'h0);
+    reg_expect(REG_ERROR, 32'h5, what);
+  endtask
+
+  // A is a write of ERROR clearing march_refused (ERROR 5 before it), B a read
+  // of CONFIG whose write data would clear zero_mask; or A is a read of MODE
+  // (0) and B a write that starts a March. Each case leaves traffic disabled,
+  // the parent empty, no March running and ERROR clear.
+  task automatic ratio_case(int ratio, logic write_a, int crossing);
+    string what;
+    string problems;
+    string outcome;
+    string clocks;
+    int m;
+    int stop_edges;
+    int reset_edges;
+    int edges;
+    int waited;
+    int polls;
+    int unsigned first_cycle;
+    real tc;
+    real tk;
+    real phase;
+    real n0;
+    real s;
+    real d;
+    real pin_fall;
+    real pin_rise;
+    real a_drop;
+    real b_raise;
+    real accept_min;
+    real resume;
+    real hold_from;
+    real ack_bound;
+    real ack_rise;
+    logic ack_before_drop;
+    logic low_broken;
+    logic [31:0] b_data;
+    logic [31:0] data;
+    logic [31:0] error_value;
+    logic [31:0] mode;
+    logic [31:0] config_value;
+
+    what = $sformatf("ctrl ratio %s, %s in flight, %s", ratio_name(ratio), write_a ? "write" : "read",
+                     crossing_name(crossing));
+    tc = ctrl_period;
+    tk = clk_period;
+    if (!ratio_plan(ratio, crossing, tc, tk, m, phase, stop_edges)) begin
+      $display("%s: not reachable, a clk edge falls in every ctrl_clk cycle", what);
+      return;
+    end
+
+    // Each case has its own cycle budget
+    if (watchdog_cycles < cycle + RATIO_CASE_CYCLES) watchdog_cycles = cycle + RATIO_CASE_CYCLES;
+    config_value = {16'd0, 8'(PE_CREDITS), 8'(depth)};
+    reset_edges = (crossing >= 4) ? 3 : 1;
+    problems = "";
+    outcome = "";
+    if (write_a) ratio_error_preset($sformatf("%s: ERROR preset", what));
+
+    // PLAN
+    @(negedge ctrl_clk);
+    n0 = $realtime + 4.0 * tc;
+    s = n0 + 1.5 * tc;
+    d = s + m * tc;
+    pin_fall = d - 2.0 * tc - (0.3 + 0.4 * crossing);
+    pin_rise = d - 2.0 * tc + (reset_edges - 1) * tc + 1.1;
+    a_drop = d - 1.5 * tc;
+    b_raise = n0 + (m + ((reset_edges > 1) ? reset_edges - 1 : 1)) * tc;
+    accept_min = d + (reset_edges + 1) * tc;
+    resume = accept_min + tc + 1.3;
+    hold_from = (s + phase - 2.0 * tk < s - tk) ? s + phase - 2.0 * tk : s - tk;
+    if (hold_from < $realtime) fatal($sformatf("%s: clk phase planned too late", what));
+
+    ack_before_drop = 1'b0;
+    low_broken = 1'b0;
+    edges = 0;
+    ack_bound = 0.0;
+    ack_rise = 0.0;
+    b_data = '0;
+    fork
+      // The master: A, its request dropped once its own reset has acted, then B
+      begin
+        wait_until(n0);
+        ctrl_we = write_a;
+        ctrl_addr = write_a ? REG_ERROR : REG_MODE;
+        ctrl_wdata = write_a ? 32'h4 : 32'h0;
+        ctrl_req = 1'b1;
+        wait_until(a_drop);
+        ctrl_req = 1'b0;
+        wait_until(b_raise);
+        ctrl_we = !write_a;
+        ctrl_addr = write_a ? REG_CONFIG : REG_MARCH;
+        ctrl_wdata = 32'h1;
+        ctrl_req = 1'b1;
+      end
+
+      // Reset pin, low across reset_edges rising edges of ctrl_clk
+      begin
+        wait_until(pin_fall);
+        ctrl_rst_n = 1'b0;
+        wait_until(pin_rise);
+        ctrl_rst_n = 1'b1;
+      end
+
+      // clk phase: the first rising edge after S waits until S + phase; then the stop
+      begin
+        wait_until(hold_from);
+        @(posedge clk);
+        clk_rise_at = s + phase;
+        if (stop_edges >= 0) begin
+          wait_until((stop_edges == 0) ? s + phase / 2.0 : s + phase + (stop_edges - 0.5) * tk);
+          clk_stop = 1'b1;
+          wait_until(resume);
+          clk_stop = 1'b0;
+        end
+      end
+
+      // Placement as the ports show it: clk edges from S to D, ctrl_ack just before D
+      begin
+        wait_until(s + 0.05);
+        first_cycle = cycle;
+        wait_until(d - 0.5 * tc);
+        ack_before_drop = (ctrl_ack === 1'b1);
+        wait_until(d - 0.05);
+        edges = int'(cycle - first_cycle);
+      end
+
+      // Earliest acknowledge of B: from its earliest acceptance the request
+      // crosses in two clk edges and is served at the third, and the
+      // acknowledge crosses back in two ctrl_clk edges and is taken at the third
+      begin
+        wait_until(accept_min);
+        repeat (3) @(posedge clk);
+        repeat (3) @(posedge ctrl_clk);
+        ack_bound = $realtime;
+      end
+
+      // ctrl_ack and ctrl_rdata low from the reset until B's acknowledge
+      begin
+        wait_until(d + 0.5 * tc);
+        waited = 0;
+        while (ctrl_ack !== 1'b1) begin
+          if (ctrl_ack !== 1'b0 || ctrl_rdata !== '0) low_broken = 1'b1;
+          if (waited > CTRL_TIMEOUT) fatal($sformatf("%s: B never acknowledged", what));
+          @(negedge ctrl_clk);
+          waited++;
+        end
+        ack_rise = $realtime - 0.5 * tc;
+        b_data = ctrl_rdata;
+      end
+    join
+    ctrl_release();
+    wait_cycles(10);
+
+    // PLACEMENT
+    if ((crossing <= 3 && edges != crossing) || (crossing >= 4 && edges < 4) ||
+        (stop_edges >= 4 && edges != stop_edges) || ack_before_drop !== (crossing == 5)) begin
+      problems = {problems, $sformatf("; placement missed: %0d clk edges before the drop, ctrl_ack %b", edges,
+                                      ack_before_drop)};
+    end
+
+    // HANDSHAKE
+    if (low_broken) problems = {problems, "; ctrl_ack or ctrl_rdata not low from the reset to B's acknowledge"};
+    if (ack_rise < ack_bound - 0.01) begin
+      problems = {problems, $sformatf("; B acknowledged at %0.3f ns, %s (%0.3f ns)", ack_rise,
+                                      "before its request could be served and the acknowledge return", ack_bound)};
+    end
+    if (write_a && b_data !== config_value) begin
+      problems = {problems, $sformatf("; B read %h, expected CONFIG %h", b_data, config_value)};
+    end
+
+    // REGISTERS
+    if (write_a) begin
+      reg_read(REG_ERROR, error_value);
+      if (error_value === 32'h1) outcome = "A performed";
+      else if (error_value === 32'h5) outcome = "A dropped";
+      else begin
+        problems = {problems, $sformatf("; ERROR %h, expected 00000005 (A dropped) or 00000001 (A performed)",
+                                        error_value)};
+      end
+    end else begin
+      reg_read(REG_STATUS, data);
+      if (data[1] !== 1'b1) begin
+        problems = {problems, $sformatf("; STATUS %h after B, no March started: B was not served", data)};
+      end else begin
+        wait_cycles(RATIO_MARCH_CYCLES);
+        polls = 0;
+        do begin
+          reg_read(REG_STATUS, data);
+          polls++;
+          if (data[1] === 1'b1) wait_cycles(50);
+        end while (data[1] === 1'b1 && polls < 60);
+        if (data[3:0] !== 4'b1101 || data[26:16] !== '0) begin
+          problems = {problems, $sformatf("; STATUS %h after the March of B, expected it done and passed", data)};
+        end else begin
+          outcome = "one March";
+        end
+      end
+      reg_read(REG_ERROR, error_value);
+      if (error_value !== 32'h0) begin
+        problems = {problems, $sformatf("; ERROR %h, expected 0 (a second start sets march_refused)", error_value)};
+      end
+    end
+    reg_read(REG_MODE, mode);
+    if (mode !== 32'h0) problems = {problems, $sformatf("; MODE %h, expected 0", mode)};
+
+    clocks = $sformatf("first clk edge %0.3f ns", s + phase);
+    if (stop_edges >= 0) clocks = {clocks, $sformatf(", clk stopped after %0d edges until %0.3f ns", stop_edges, resume)};
+    $display("%s: request rose %0.3f ns, %s, reset pin low %0.3f to %0.3f ns over %0d ctrl_clk edge%s, %s",
+             what, s, clocks, pin_fall, pin_rise, reset_edges, (reset_edges == 1) ? "" : "s",
+             $sformatf("request dropped %0.3f ns after %0d clk edge%s, B raised %0.3f ns, acknowledged %0.3f ns%s%s",
+                       d, edges, (edges == 1) ? "" : "s", b_raise, ack_rise, (outcome == "") ? "" : ", ", outcome));
+    if (problems != "") fail({what, ": ", problems.substr(2, problems.len() - 1)});
+
+    // Known state for the next case
+    if (mode !== 32'h0) reg_write(REG_MODE, 32'h0);
+    err_sure = error_value[3:0];
+    err_possible = error_value[3:0];
+    error_clear(4'b1111);
+  endtask
+
+  task automatic ratio_set(int ratio);
+    case (ratio)
+      RATIO_HALF: clk_period = 10.0;
+      RATIO_ONE: clk_period = 5.0;
+      default: clk_period = RATIO_CLK_FUNC;
+    endcase
+    ctrl_period = 5.0;
+    wait_cycles(3);
+    $display("ctrl ratio %s: clk %0.4f ns, ctrl_clk %0.2f ns%s", ratio_name(ratio), clk_period, ctrl_period,
+             (ratio == RATIO_STOPPED) ? ", clk held low through each reset" : "");
+    for (int crossing = 0; crossing < 6; crossing++) begin
+      ratio_case(ratio, 1'b1, crossing);
+      ratio_case(ratio, 1'b0, crossing);
+    end
+  endtask
+
+  // ===========================================================================
+  // CLOSE CONTROL RESETS
+  // ===========================================================================
+
+  // Two or three control resets a few ctrl_clk cycles apart with clk slower
+  // than ctrl_clk, the pin low across one rising edge each time and the port
+  // idle before the first. The master raises an access 1.5 cycles after each
+  // reset edge and drops it half a cycle after the next one, so only the last
+  // access can complete. The first access clears march_refused (ERROR 5
+  // before it) or reads CONFIG, a middle access reads MODE, and the last
+  // reads CONFIG or starts a March.
+  //
+  // The failing placements put the second reset after the first flush request
+  // has fallen but while its acknowledge is still up, on a clk edge of its own,
+  // and the third 6 to 9 cycles later. A port that raises its flush request
+  // straight from the reset then takes the middle access between the two
+  // acknowledges and loses the third flush, so the last access is performed
+  // twice or acknowledged with the middle access's result. At clk 10 ns the
+  // second reset needs 10 cycles to be seen on its own (14 at 17.3 ns). Closer
+  // resets merge into one flush and are kept as cases that must pass anyway.
+
+  localparam int RATIO_CLOSE = 4;             // resets a few ctrl_clk cycles apart
+  localparam int CLOSE_CASES = 7;
+
+  // Earliest acknowledge of an access accepted at a ctrl_clk edge: the request
+  // crosses in two clk edges and is served at the third, and the acknowledge
+  // crosses back in two ctrl_clk edges and is taken at the third
+  function automatic real close_ack_earliest(real accept, real clk_edge, real tk, real ctrl_edge, real tc);
+    real served;
+    served = clk_edge + tk * ($floor((accept - clk_edge) / tk) + 3.0);
+    return ctrl_edge + tc * ($floor((served - ctrl_edge) / tc) + 3.0);
+  endfunction
+
+  // clk period, clk rising edge after the first reset's edge (ns), then the
+  // ctrl_clk cycles to the second and to the third reset (0 for none)
+  task automatic close_case(real tk, real phase, int second, int third, logic march);
+    string what;
+    string problems;
+    string outcome;
+    string times;
+    int resets;
+    int current;
+    int waited;
+    int polls;
+    real tc;
+    real edges [3];
+    real earliest [3];
+    real acked_at [3];
+    logic acked_here;
+    logic low_broken;
+    logic write [3];
+    logic [5:0] address [3];
+    logic [31:0] wdata [3];
+    logic [31:0] expected [3];
+    logic [31:0] acked_data [3];
+    logic [31:0] data;
+    logic [31:0] error_value;
+    logic [31:0] mode;
+    logic [31:0] config_value;
+
+    resets = (third > 0) ? 3 : 2;
+    what = $sformatf("ctrl close, clk %0.1f ns rising %0.2f ns after the first reset edge, resets %0d%s %s, %s last",
+                     tk, phase, second, (resets == 3) ? $sformatf(" and %0d", third) : "", "ctrl_clk cycles apart",
+                     march ? "March start" : "CONFIG read");
+    tc = ctrl_period;
+    if (watchdog_cycles < cycle + RATIO_CASE_CYCLES) watchdog_cycles = cycle + RATIO_CASE_CYCLES;
+    config_value = {16'd0, 8'(PE_CREDITS), 8'(depth)};
+    problems = "";
+    outcome = "";
+    if (!march) ratio_error_preset($sformatf("%s: ERROR preset", what));
+    clk_period = tk;
+    wait_cycles(3);
+
+    // ACCESSES
+    for (int i = 0; i < resets; i++) begin
+      if (i == resets - 1) begin
+        write[i] = march;
+        address[i] = march ? REG_MARCH : REG_CONFIG;
+        wdata[i] = 32'h1;
+        expected[i] = config_value;
+      end else if (i == 0) begin
+        write[i] = !march;
+        address[i] = march ? REG_CONFIG : REG_ERROR;
+        wdata[i] = march ? 32'h0 : 32'h4;
+        expected[i] = config_value;
+      end else begin
+        write[i] = 1'b0;
+        address[i] = REG_MODE;
+        wdata[i] = 32'h0;
+        expected[i] = 32'h0;
+      end
+      acked_at[i] = 0.0;
+      acked_data[i] = '0;
+    end
+
+    // PLAN
+    // The clk edges keep their phase to the first reset edge, so every
+    // earliest acknowledge can be worked out from it.
+    @(negedge ctrl_clk);
+    edges[0] = $realtime + 12.5 * tc;
+    edges[1] = edges[0] + second * tc;
+    edges[2] = edges[1] + third * tc;
+    for (int i = 0; i < resets; i++) begin
+      earliest[i] = close_ack_earliest(edges[i] + 4.0 * tc, edges[0] + phase, tk, edges[0], tc);
+    end
+    @(posedge clk);
+    clk_rise_at = edges[0] + phase - tk * $floor((edges[0] + phase - $realtime - tk) / tk);
+
+    low_broken = 1'b0;
+    fork
+      // The master
+      begin
+        for (int i = 0; i < resets; i++) begin
+          wait_until(edges[i] + 1.5 * tc);
+          ctrl_we = write[i];
+          ctrl_addr = address[i];
+          ctrl_wdata = wdata[i];
+          ctrl_req = 1'b1;
+          if (i < resets - 1) begin
+            wait_until(edges[i + 1] + 0.5 * tc);
+            ctrl_req = 1'b0;
+          end
+        end
+      end
+
+      // Reset pin, low across one rising edge of ctrl_clk each time
+      begin
+        for (int i = 0; i < resets; i++) begin
+          wait_until(edges[i] - 0.6);
+          ctrl_rst_n = 1'b0;
+          wait_until(edges[i] + 1.1);
+          ctrl_rst_n = 1'b1;
+        end
+      end
+
+      // ctrl_ack and ctrl_rdata low from each reset until an acknowledge, up to that of the last access
+      begin
+        wait_until(edges[0] + 2.5 * tc);
+        current = 0;
+        acked_here = 1'b0;
+        waited = 0;
+        forever begin
+          if (current < resets - 1 && $realtime > edges[current + 1] + 2.0 * tc) begin
+            current++;
+            acked_here = 1'b0;
+          end
+          if (ctrl_ack === 1'b1 && !acked_here) begin
+            acked_here = 1'b1;
+            acked_at[current] = $realtime - 0.5 * tc;
+            acked_data[current] = ctrl_rdata;
+            if (current == resets - 1) break;
+          end else if (ctrl_ack !== 1'b1 && (ctrl_ack !== 1'b0 || (!acked_here && ctrl_rdata !== '0))) begin
+            low_broken = 1'b1;
+          end
+          if (waited > CTRL_TIMEOUT) fatal($sformatf("%s: the last access never acknowledged", what));
+          @(negedge ctrl_clk);
+          waited++;
+        end
+      end
+    join
+    ctrl_release();
+    wait_cycles(10);
+
+    // HANDSHAKE
+    if (low_broken) problems = {problems, "; ctrl_ack or ctrl_rdata not low from a reset to the next acknowledge"};
+    for (int i = 0; i < resets; i++) begin
+      if (acked_at[i] > 0.0 && acked_at[i] < earliest[i] - 0.01) begin
+        problems = {problems, $sformatf("; access %0d acknowledged at %0.3f ns, %s (%0.3f ns)", i + 1, acked_at[i],
+                                        "before its request could be served and the acknowledge return", earliest[i])};
+      end
+      if (acked_at[i] > 0.0 && !write[i] && acked_data[i] !== expected[i]) begin
+        problems = {problems, $sformatf("; access %0d read %h, expected %h", i + 1, acked_data[i], expected[i])};
+      end
+    end
+
+    // REGISTERS
+    if (march) begin
+      reg_read(REG_STATUS, data);
+      if (data[1] !== 1'b1) begin
+        problems = {problems, $sformatf("; STATUS %h after the last access, no March started: it was not served", data)};
+      end else begin
+        wait_cycles(RATIO_MARCH_CYCLES);
+        polls = 0;
+        do begin
+          reg_read(REG_STATUS, data);
+          polls++;
+          if (data[1] === 1'b1) wait_cycles(50);
+        end while (data[1] === 1'b1 && polls < 60);
+        if (data[3:0] !== 4'b1101 || data[26:16] !== '0) begin
+          problems = {problems, $sformatf("; STATUS %h after the March, expected it done and passed", data)};
+        end else begin
+          outcome = "one March";
+        end
+      end
+      reg_read(REG_ERROR, error_value);
+      if (error_value !== 32'h0) begin
+        problems = {problems, $sformatf("; ERROR %h, expected 0 (a second start sets march_refused)", error_value)};
+      end
+    end else begin
+      reg_read(REG_ERROR, error_value);
+      if (error_value === 32'h1) outcome = "first access performed";
+      else if (error_value === 32'h5 && acked_at[0] == 0.0) outcome = "first access dropped";
+      else begin
+        problems = {problems, $sformatf("; ERROR %h, expected 00000005 (first access dropped) or 00000001 (performed)",
+                                        error_value)};
+      end
+    end
+    reg_read(REG_MODE, mode);
+    if (mode !== 32'h0) problems = {problems, $sformatf("; MODE %h, expected 0", mode)};
+
+    times = $sformatf("%0.3f", edges[0]);
+    for (int i = 1; i < resets; i++) times = {times, $sformatf("%s%0.3f", (i == resets - 1) ? " and " : ", ", edges[i])};
+    $display("%s: reset edges %s ns, %s", what, times,
+             $sformatf("last access acknowledged %0.3f ns, earliest %0.3f ns, data %h%s%s", acked_at[resets - 1],
+                       earliest[resets - 1], acked_data[resets - 1], (outcome == "") ? "" : ", ", outcome));
+    if (problems != "") fail({what, ": ", problems.substr(2, problems.len() - 1)});
+
+    // Known state for the next case
+    if (mode !== 32'h0) reg_write(REG_MODE, 32'h0);
+    err_sure = error_value[3:0];
+    err_possible = error_value[3:0];
+    error_clear(4'b1111);
+  endtask
+
+  task automatic close_set();
+    real periods [CLOSE_CASES];
+    real phases [CLOSE_CASES];
+    int seconds [CLOSE_CASES];
+    int thirds [CLOSE_CASES];
+
+    // Two placements that must pass with any flush, then the failing ones at both clk phases and at 17.3 ns
+    periods = '{10.0, 10.0, 10.0, 10.0, 10.0, 17.3, 17.3};
+    phases = '{2.0, 2.0, 2.0, 2.0, 7.0, 12.45, 11.45};
+    seconds = '{4, 2, 10, 12, 11, 14, 14};
+    thirds = '{0, 6, 7, 6, 7, 9, 9};
+    ctrl_period = 5.0;
+    $display("ctrl ratio close: clk 10 ns or 17.3 ns, ctrl_clk %0.2f ns, control resets 2 to 14 ctrl_clk cycles apart",
+             ctrl_period);
+    for (int i = 0; i < CLOSE_CASES; i++) begin
+      close_case(periods[i], phases[i], seconds[i], thirds[i], 1'b0);
+      close_case(periods[i], phases[i], seconds[i], thirds[i], 1'b1);
+    end
+  endtask
+
+  // Control resets at the ratios set in ratios (bit 0 for 0.5, 1 for 1, 2 for
+  // 7.25, 3 for clk stopped, 4 for close resets) with the core quiet, then the
+  // run's clocks again
+  task automatic ctrl_ratio_sets(logic [4:0] ratios);
+    real clk_run;
+    real ctrl_run;
+    clk_run = clk_period;
+    ctrl_run = ctrl_period;
+    drain_all(8000, "before the ratio cases");
+    reg_write(REG_MODE, 32'h0);
+    wait_cycles(20);
+    status_check("before the ratio cases");
+    error_check("before the ratio cases");
+    error_clear(4'b1111);
+    reg_expect(REG_ERROR, 32'h0, "ERROR before the ratio cases");
+    for (int ratio = 0; ratio < 4; ratio++) begin
+      if (ratios[ratio]) ratio_set(ratio);
+    end
+    if (ratios[RATIO_CLOSE]) close_set();
+    clk_period = clk_run;
+    ctrl_period = ctrl_run;
+    wait_cycles(3);
+    reg_write(REG_MODE, 32'h1);
+    reg_expect(REG_MODE, 32'h1, "MODE after the ratio cases");
+    reg_expect(REG_CONFIG, {16'd0, 8'(PE_CREDITS), 8'(depth)}, "CONFIG after the ratio cases");
+  endtask
+
+  // Control reset alone, at each phase of an access, with traffic running, then
+  // at each cycle of the crossing at four clock ratios and close together
   task automatic run_ctrl_reset();
     logic [31:0] data;
     int unsigned fills_before;
@@ -1379,6 +2013,18 @@
       endcase
       fills_before = fills_booked;
 
+      // Master fields at the reset
+      // The master drops its request at the reset and shows other fields at
+      // once. Here they form a write that stops traffic, which no access asked for.
+      fork
+        begin
+          @(negedge ctrl_clk);
+          ctrl_we = 1'b1;
+          ctrl_addr = REG_MODE;
+          ctrl_wdata = 32'h0;
+        end
+      join_none
+
       // Control reset
       @(negedge ctrl_clk);
       ctrl_rst_n = 1'b0;
@@ -1413,9 +2059,31 @@
     reg_write(REG_MODE, 32'h1);
     gbuf_set(1'b1, MASK_RANDOM, 0, 1, 400);
     wait_cycles(500);
+    ctrl_ratio_sets(5'b11111);
     end_run("ctrl_reset");
   endtask
 
+  // Control resets at clock ratios alone: +ratio=0.5, 1, 7.25, stopped or close, all five by default
+  task automatic run_ctrl_ratio();
+    string which;
+    logic [4:0] ratios;
+    if (!$value$plusargs("ratio=%s", which)) which = "all";
+    case (which)
+      "0.5": ratios = 5'b00001;
+      "1": ratios = 5'b00010;
+      "7.25": ratios = 5'b00100;
+      "stopped": ratios = 5'b01000;
+      "close": ratios = 5'b10000;
+      "all": ratios = 5'b11111;
+      default: begin
+        fatal($sformatf("unknown ratio %s", which));
+        return;
+      end
+    endcase
+    ctrl_ratio_sets(ratios);
+    end_run("ctrl_ratio");
+  endtask
+
   // Core reset at each phase of a control access
   task automatic run_ctrl_core_reset();
     logic [31:0] data;
@@ -1893,6 +2561,7 @@
       "unicast_window": run_unicast_window();
       "core_reset": run_core_reset();
       "ctrl_reset": run_ctrl_reset();
+      "ctrl_ratio": run_ctrl_ratio();
       "ctrl_core_reset": run_ctrl_core_reset();
       "march": run_march();
       "march_fault": run_march_fault();
