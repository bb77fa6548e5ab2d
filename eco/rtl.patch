--- rtl/ctrl_port.sv
+++ rtl/ctrl_port.sv
@@ -35,16 +35,47 @@
   logic        core_ack;
   logic        ack_seen;       // core_ack in ctrl_clk
   logic        accept;
+  logic        flush_drain;    // control reset seen, waiting to raise flush_req
+  logic        flush_req;
+  logic        flush_ack;
+  logic        flush_ack_seen;
+  logic        flush_pending;
   logic        hold_we;
   logic [5:0]  hold_addr;
   logic [31:0] hold_wdata;
   logic [31:0] read_hold;
 
+  // Control reset flush
+  // A control reset can cut an access short while the core is still about to perform it. No new
+  // request is taken until a full four-phase flush with the clk side has ended, and flush_req
+  // rises only once the last flush's acknowledge is seen low, so that acknowledge always answers
+  // a flush raised after the request fell.
+  always_ff @(posedge ctrl_clk) begin
+    if (!ctrl_rst_n) begin
+      flush_drain <= 1'b1;
+      flush_req <= 1'b0;
+    end else if (flush_drain && !flush_ack_seen) begin
+      flush_drain <= 1'b0;
+      flush_req <= 1'b1;
+    end else if (flush_req && flush_ack_seen) begin
+      flush_req <= 1'b0;
+    end
+  end
+
+  sync_2ff u_flush_ack_sync (
+    .clk (ctrl_clk),
+    .d   (flush_ack),
+    .q   (flush_ack_seen)
+  );
+
+  assign flush_pending = flush_drain || flush_req || flush_ack_seen;
+
+  // The request waits at the input register until the flush has ended
   always_ff @(posedge ctrl_clk) begin
     if (!ctrl_rst_n) begin
       request_seen <= 1'b0;
     end else begin
-      request_seen <= ctrl_req;
+      request_seen <= ctrl_req && !flush_pending;
     end
   end
 
@@ -55,10 +86,6 @@
   );
 
   // Handshake state
-  // Note that a request cut short by a control reset can still be served by
-  // the core up to two clk edges later. The next request is taken two
-  // ctrl_clk edges after the reset at the earliest, which is safe while clk
-  // runs at least 1.5 times faster than ctrl_clk (7 times in functional mode).
   assign accept = (state == IDLE) && request_seen && !ack_seen;
 
   always_ff @(posedge ctrl_clk) begin
@@ -103,6 +130,7 @@
 
   logic request_sync;
   logic core_ready;
+  logic flush_seen;
 
   sync_2ff u_request_sync (
     .clk (clk),
@@ -133,4 +161,17 @@
     end
   end
 
+  // Flush acknowledge
+  // Raised only with the request synchronizer low and no acknowledge up, so an access cut short
+  // by the reset has been performed or dropped by then.
+  sync_2ff u_flush_sync (
+    .clk (clk),
+    .d   (flush_req),
+    .q   (flush_seen)
+  );
+
+  always_ff @(posedge clk) begin
+    flush_ack <= flush_seen && !request_sync && !core_ack;
+  end
+
 endmodule
