--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -93,10 +93,18 @@
   assign respond = (perform && !hist_read)
                 || (state == HIST_WAIT && hist_read_done && request_seen && !dropped);
 
+  // A core reset returns the handshake to IDLE, except that an access the
+  // core has performed keeps its acknowledge until the request falls. The
+  // APB side then completes it normally, so an access that completes with
+  // PSLVERR at a core reset was not performed.
+  logic keep_acknowledge;
+
+  assign keep_acknowledge = state == ACKNOWLEDGE && request_seen;
+
   always_ff @(posedge clk)
     if (!reset_n) begin
-      state              <= IDLE;
-      access_acknowledge <= 1'b0;
+      state              <= keep_acknowledge ? ACKNOWLEDGE : IDLE;
+      access_acknowledge <= keep_acknowledge;
       hist_read_request  <= 1'b0;
       dropped            <= 1'b0;
     end else begin
@@ -167,9 +175,9 @@
     .gated_clk (response_clk)
   );
 
-  // The response holds through a core reset. The APB side may still complete
-  // the access with an acknowledge it saw before the reset, and the data and
-  // error must stay with that acknowledge.
+  // The response holds through a core reset, which keeps the acknowledge of
+  // a performed access, and the data and error must stay with that
+  // acknowledge.
   always_ff @(posedge response_clk)
     if (reset_n) begin
       if (state == HIST_WAIT) begin
