--- rtl/ctrl_port.sv
+++ rtl/ctrl_port.sv
@@ -86,7 +86,10 @@
   );
 
   // Handshake state
-  assign accept = (state == IDLE) && request_seen && !ack_seen;
+  // A request is accepted only at an edge where ctrl_req is still high, one edge after the input
+  // register saw it. A master reset with the port drops its request and may change its fields
+  // before the reset reaches the state machine, and such an access is then not taken.
+  assign accept = (state == IDLE) && request_seen && ctrl_req && !ack_seen;
 
   always_ff @(posedge ctrl_clk) begin
     if (!ctrl_rst_n) begin
@@ -105,8 +108,8 @@
   assign ctrl_ack = state[0];
 
   // Access hold registers
-  // The master holds we, address and data while ctrl_req is high, so they are
-  // taken straight from the pins one edge after the request was seen.
+  // The master holds we, address and data from the rise of ctrl_req until ctrl_ack, and accept
+  // needs ctrl_req high at the same edge, so they are taken straight from the pins.
   always_ff @(posedge ctrl_clk) begin
     if (accept) begin
       hold_we <= ctrl_we;
