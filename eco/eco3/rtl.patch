Core reset against the register-domain crossings

A core reset alone no longer gives the core domain a pause or a request
that the register domain did not give. The pause and request synchronizers
keep sampling through the reset, the acknowledge falls only with the
request, and no access is performed while the core is in reset. Applied by
make to a copy of the sources of release 2.0 and of release 4.0.

--- a/rtl/bridgton_ess.sv
+++ b/rtl/bridgton_ess.sv
@@ -73,12 +73,12 @@
   logic acknowledge_core;
   logic acknowledge_reg;
 
-  // Reads paused while the core is in reset
-  ess_sync_bit #(
-    .RESET_VALUE (1'b1)
-  ) u_pause_sync (
+  // The core reset leaves the pause and request synchronizers running, so
+  // that the core domain never sees a pause or a request that the register
+  // domain did not give.
+  ess_sync_bit u_pause_sync (
     .clk      (core_clk),
-    .rst      (core_rst),
+    .rst      (1'b0),
     .async_in (pause_reg),
     .sync_out (pause_core)
   );
@@ -92,7 +92,7 @@
 
   ess_sync_bit u_request_sync (
     .clk      (core_clk),
-    .rst      (core_rst),
+    .rst      (1'b0),
     .async_in (request_reg),
     .sync_out (request_core)
   );
--- a/rtl/ess_core_access.sv
+++ b/rtl/ess_core_access.sv
@@ -32,15 +32,15 @@
   logic [ERROR_COUNT_BITS-1:0] selected;
   logic [ERROR_COUNT_BITS-1:0] count [COUNTERS];
 
-  // First cycle of a new request
-  assign perform = request && !acknowledge;
+  // First cycle of a new request, never in reset
+  assign perform = request && !acknowledge && !rst;
 
+  // The reset does not clear the acknowledge. It falls only with the
+  // request, so that the register domain never takes a response that is
+  // being written again, and an access served before a core reset is not
+  // served a second time after it.
   always_ff @(posedge clk) begin
-    if (rst) begin
-      acknowledge <= 1'b0;
-    end else begin
-      acknowledge <= request;
-    end
+    acknowledge <= request && (acknowledge || !rst);
   end
 
   // --------------------------------------------------------------------------
