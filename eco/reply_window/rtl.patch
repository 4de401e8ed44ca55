--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -26,12 +26,14 @@
 );
 
   logic       request_now;
+  logic       request_level;
   logic       request_before;
   logic       answer;
   logic       fresh;
   logic       busy;
   logic [1:0] busy_cycles;
   logic       reply;
+  logic       replied;
   logic [1:0] status_code;
   logic       core_write;
   logic [7:0] core_address;
@@ -41,9 +43,7 @@
   // Request edge
   // --------------------------------------------------------------------------
   // Synchronizer and record both reset to 1, so a request still high after a
-  // core reset shows no rising edge and is answered without an access. With
-  // no request pending this gives a short acknowledge after the reset, which
-  // the ring side only waits out.
+  // core reset shows no rising edge and is answered without an access.
   sync_cell #(
     .RESET_VALUE (1'b1)
   ) u_request_sync (
@@ -53,6 +53,19 @@
     .synchronized (request_now)
   );
 
+  // A second synchronizer without reset follows the request through a core
+  // reset. A request still high after a reset is answered only once it shows
+  // the request high, so that no acknowledge rises after a reset without a
+  // request.
+  sync_cell #(
+    .RESET_VALUE (1'b0)
+  ) u_request_level_sync (
+    .clk          (clk),
+    .rst_n        (1'b1),
+    .data         (request),
+    .synchronized (request_level)
+  );
+
   assign answer = request_now & ~acknowledge & ~busy;
   assign fresh  = ~request_before;
 
@@ -73,7 +86,7 @@
       request_before <= request_now;
       if (!request_now) begin
         acknowledge <= 1'b0;
-      end else if (answer && !fresh) begin
+      end else if (answer && !fresh && request_level) begin
         acknowledge <= 1'b1;
       end else if (reply) begin
         acknowledge <= 1'b1;
@@ -109,13 +122,28 @@
   assign access_write_data = core_write_data;
 
   // --------------------------------------------------------------------------
+  // Reply given, cleared by no reset
+  // --------------------------------------------------------------------------
+  // Set with acknowledge and held through a core reset until the request
+  // falls. A request still high after a reset is then answered again without
+  // a new reply, because the ring side may already have synchronized the
+  // first acknowledge and be about to take the reply.
+  always_ff @(posedge clk) begin
+    if (!request_level) begin
+      replied <= 1'b0;
+    end else if (rst_n && ((answer && !fresh) || reply)) begin
+      replied <= 1'b1;
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Reply registers, cleared by no reset
   // --------------------------------------------------------------------------
   // The reply holds still while the core is in reset, so that a reset that
   // starts while the ring side samples a reply cannot change it under that edge.
   always_ff @(posedge clk) begin
     if (rst_n) begin
-      if (answer && !fresh) begin
+      if (answer && !fresh && request_level && !replied) begin
         status_code <= STATUS_RESET[1:0];
         read_data   <= 8'h00;
       end else if (reply && !access_valid) begin
