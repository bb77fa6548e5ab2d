--- tb/operand_buffet_tb.sv
+++ tb/operand_buffet_tb.sv
@@ -171,6 +171,22 @@
   logic judge;                                // outputs are judged
   logic credit_blast;                         // pulse every credit bit this cycle
 
+  // SYNCHRONIZER MODEL
+  // With +synchronizer_model the synchronizers may take a changed input an edge late, so the
+  // planned placements can move and the core reset's timing follows its synchronizer's output.
+  // A one-cycle core reset pulse can then be missed, so it spans two edges. +min_reset_edges
+  // lengthens every control reset pulse, and +close_grid runs the close reset cases on a grid.
+  int min_reset_edges = 0;
+  logic close_grid = 1'b0;
+  int reset_lag = 0;
+  logic synchronizer_model = 1'b0;
+
+  initial begin
+    if (!$value$plusargs("min_reset_edges=%d", min_reset_edges)) min_reset_edges = 0;
+    synchronizer_model = $test$plusargs("synchronizer_model");
+    close_grid = $test$plusargs("close_grid");
+  end
+
   // Fill side
   logic offer_on;
   logic offer_busy;
@@ -538,7 +554,7 @@
     if (reset_request > 0 && !pin_low) begin
       rst_n = 1'b0;
       pin_low = 1'b1;
-      low_left = reset_request;
+      low_left = (synchronizer_model && reset_request < 2) ? 2 : reset_request;
       reset_request = 0;
       reset_fall = cycle;
       resetting = 1'b1;
@@ -552,6 +568,15 @@
       end
     end
 
+    // The synchronizer model may take the fall an edge late, and everything after it follows
+    if (synchronizer_model && resetting && cycle == reset_fall + 2) begin
+      reset_lag = (dut.u_core_reset.released === 1'b1) ? 1 : 0;
+    end
+    if (resetting && cycle == reset_fall + 2 && reset_lag != 0) begin
+      reset_fall += reset_lag;
+      reset_lag = 0;
+    end
+
     // Tiles are in reset 10 cycles after the pin falls, whatever its length
     if (resetting && cycle == reset_fall + 10) begin
       clear_model();
@@ -1311,6 +1336,9 @@
 
       // Out-of-range reads are served without a fill, so none may meet the credit pulses below
       out_of_range_pct = 0;
+
+      // The first offer after the reset is drawn before the masks below are set, so no zero mask
+      offer_zero_pct = 0;
       wait_cycles(20);
       reset_request = lengths[round];
       @(posedge clk);
@@ -1524,6 +1552,7 @@
     if (watchdog_cycles < cycle + RATIO_CASE_CYCLES) watchdog_cycles = cycle + RATIO_CASE_CYCLES;
     config_value = {16'd0, 8'(PE_CREDITS), 8'(depth)};
     reset_edges = (crossing >= 4) ? 3 : 1;
+    if (reset_edges < min_reset_edges) reset_edges = min_reset_edges;
     problems = "";
     outcome = "";
     if (write_a) ratio_error_preset($sformatf("%s: ERROR preset", what));
@@ -1608,7 +1637,7 @@
 
       // ctrl_ack and ctrl_rdata low from the reset until B's acknowledge
       begin
-        wait_until(d + 0.5 * tc);
+        wait_until((pin_rise > d + 0.5 * tc) ? pin_rise : d + 0.5 * tc);
         waited = 0;
         while (ctrl_ack !== 1'b1) begin
           if (ctrl_ack !== 1'b0 || ctrl_rdata !== '0) low_broken = 1'b1;
@@ -1626,8 +1655,13 @@
     // PLACEMENT
     if ((crossing <= 3 && edges != crossing) || (crossing >= 4 && edges < 4) ||
         (stop_edges >= 4 && edges != stop_edges) || ack_before_drop !== (crossing == 5)) begin
-      problems = {problems, $sformatf("; placement missed: %0d clk edges before the drop, ctrl_ack %b", edges,
-                                      ack_before_drop)};
+      if (synchronizer_model) begin
+        $display("%s: placement moved by the synchronizers, %0d clk edges before the drop, ctrl_ack %b", what,
+                 edges, ack_before_drop);
+      end else begin
+        problems = {problems, $sformatf("; placement missed: %0d clk edges before the drop, ctrl_ack %b", edges,
+                                        ack_before_drop)};
+      end
     end
 
     // HANDSHAKE
@@ -1747,6 +1781,7 @@
     string outcome;
     string times;
     int resets;
+    int extra_edges;
     int current;
     int waited;
     int polls;
@@ -1767,6 +1802,9 @@
     logic [31:0] config_value;
 
     resets = (third > 0) ? 3 : 2;
+    // With pulses longer than one edge the port leaves reset later, so the next request, the
+    // earliest acknowledge and the hand-over of ctrl_ack from one access to the next move with it
+    extra_edges = (min_reset_edges > 1) ? min_reset_edges - 1 : 0;
     what = $sformatf("ctrl close, clk %0.1f ns rising %0.2f ns after the first reset edge, resets %0d%s %s, %s last",
                      tk, phase, second, (resets == 3) ? $sformatf(" and %0d", third) : "", "ctrl_clk cycles apart",
                      march ? "March start" : "CONFIG read");
@@ -1809,7 +1847,7 @@
     edges[1] = edges[0] + second * tc;
     edges[2] = edges[1] + third * tc;
     for (int i = 0; i < resets; i++) begin
-      earliest[i] = close_ack_earliest(edges[i] + 4.0 * tc, edges[0] + phase, tk, edges[0], tc);
+      earliest[i] = close_ack_earliest(edges[i] + (4.0 + extra_edges) * tc, edges[0] + phase, tk, edges[0], tc);
     end
     @(posedge clk);
     clk_rise_at = edges[0] + phase - tk * $floor((edges[0] + phase - $realtime - tk) / tk);
@@ -1819,7 +1857,7 @@
       // The master
       begin
         for (int i = 0; i < resets; i++) begin
-          wait_until(edges[i] + 1.5 * tc);
+          wait_until(edges[i] + (1.5 + extra_edges) * tc);
           ctrl_we = write[i];
           ctrl_addr = address[i];
           ctrl_wdata = wdata[i];
@@ -1831,24 +1869,24 @@
         end
       end
 
-      // Reset pin, low across one rising edge of ctrl_clk each time
+      // Reset pin, low across one rising edge of ctrl_clk each time, or min_reset_edges
       begin
         for (int i = 0; i < resets; i++) begin
           wait_until(edges[i] - 0.6);
           ctrl_rst_n = 1'b0;
-          wait_until(edges[i] + 1.1);
+          wait_until(edges[i] + ((min_reset_edges > 1) ? min_reset_edges - 1 : 0) * tc + 1.1);
           ctrl_rst_n = 1'b1;
         end
       end
 
       // ctrl_ack and ctrl_rdata low from each reset until an acknowledge, up to that of the last access
       begin
-        wait_until(edges[0] + 2.5 * tc);
+        wait_until(edges[0] + ((min_reset_edges > 2) ? min_reset_edges - 0.5 : 2.5) * tc);
         current = 0;
         acked_here = 1'b0;
         waited = 0;
         forever begin
-          if (current < resets - 1 && $realtime > edges[current + 1] + 2.0 * tc) begin
+          if (current < resets - 1 && $realtime > edges[current + 1] + (2.0 + extra_edges) * tc) begin
             current++;
             acked_here = 1'b0;
           end
@@ -1944,12 +1982,37 @@
     ctrl_period = 5.0;
     $display("ctrl ratio close: clk 10 ns or 17.3 ns, ctrl_clk %0.2f ns, control resets 2 to 14 ctrl_clk cycles apart",
              ctrl_period);
+    if (close_grid) begin
+      close_grid_set();
+      return;
+    end
     for (int i = 0; i < CLOSE_CASES; i++) begin
       close_case(periods[i], phases[i], seconds[i], thirds[i], 1'b0);
       close_case(periods[i], phases[i], seconds[i], thirds[i], 1'b1);
     end
   endtask
 
+  // With +close_grid the close cases run on a grid in place of the seven placements: clk at 10,
+  // 17.3, 25 and 40 ns, each at four phases a quarter period apart, and three resets 5 to 24 and
+  // then 5 to 20 ctrl_clk cycles apart, every spacing, with a CONFIG read last. Four-edge pulses
+  // and a synchronizer that takes a change late move the spacings at which a fault bites, so the
+  // grid holds every spacing in those ranges rather than the placements worked out for one-edge
+  // pulses on RTL synchronizers.
+  task automatic close_grid_set();
+    real periods [4];
+    periods = '{10.0, 17.3, 25.0, 40.0};
+    $display("ctrl ratio close grid: clk 10, 17.3, 25 and 40 ns at four phases, resets 5 to 24 and 5 to 20 cycles apart");
+    for (int period = 0; period < 4; period++) begin
+      for (int phase = 0; phase < 4; phase++) begin
+        for (int second = 5; second <= 24; second++) begin
+          for (int third = 5; third <= 20; third++) begin
+            close_case(periods[period], periods[period] * (0.1 + 0.25 * phase), second, third, 1'b0);
+          end
+        end
+      end
+    end
+  endtask
+
   // Control resets at the ratios set in ratios (bit 0 for 0.5, 1 for 1, 2 for
   // 7.25, 3 for clk stopped, 4 for close resets) with the core quiet, then the
   // run's clocks again
@@ -2017,9 +2080,9 @@
       @(negedge ctrl_clk);
       ctrl_rst_n = 1'b0;
       ctrl_req = 1'b0;
-      for (int i = 0; i < 3 + phase; i++) begin
+      for (int i = 0; i < ((3 + phase < min_reset_edges) ? min_reset_edges : 3 + phase); i++) begin
         @(negedge ctrl_clk);
-        if (i >= 2 && (ctrl_ack !== 1'b0 || ctrl_rdata !== '0)) begin
+        if (i >= (synchronizer_model ? 3 : 2) && (ctrl_ack !== 1'b0 || ctrl_rdata !== '0)) begin
           fail($sformatf("ctrl_ack %b ctrl_rdata %h in control reset", ctrl_ack, ctrl_rdata));
         end
       end
