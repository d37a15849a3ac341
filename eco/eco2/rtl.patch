--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -39,7 +39,7 @@
   output logic [23:0]                       window_y_shadow    // {last, first} line
 );
 
-  localparam logic [31:0] IDENTITY     = 32'h5452_0002;
+  localparam logic [31:0] IDENTITY     = 32'h5452_0003;
   localparam logic [23:0] WINDOW_RESET = {12'hFFF, 12'h000};
 
   localparam logic [11:0] WORD_ID          = 12'h000;
@@ -269,10 +269,16 @@
     end
 
   // FRAME COUNTER AND INTERRUPT
+  // Two flags, each with its enable: the swap flag (bit 0) sets with the
+  // histogram swap, the commit flag (bit 1) at the edge at which pending
+  // clears, the edge after the token pixel leaves stage 16. A set wins over a
+  // clear on the same edge.
   logic        frame_clk;
   logic [15:0] frame_count;
   logic        irq_flag;
   logic        irq_enable;
+  logic        commit_flag;
+  logic        commit_enable;
 
   clock_gate u_frame_gate (
     .clk       (clk),
@@ -289,17 +295,25 @@
 
   always_ff @(posedge clk)
     if (!reset_n) begin
-      irq_flag    <= 1'b0;
-      irq_enable  <= 1'b0;
-      irq_request <= 1'b0;
+      irq_flag      <= 1'b0;
+      irq_enable    <= 1'b0;
+      commit_flag   <= 1'b0;
+      commit_enable <= 1'b0;
+      irq_request   <= 1'b0;
     end else begin
       if (hist_swap)
         irq_flag <= 1'b1;
       else if (write && select_irq_status && command_wdata[0])
         irq_flag <= 1'b0;
-      if (write && select_irq_enable)
-        irq_enable <= command_wdata[0];
-      irq_request <= irq_flag && irq_enable;
+      if (token_left_stage16)
+        commit_flag <= 1'b1;
+      else if (write && select_irq_status && command_wdata[1])
+        commit_flag <= 1'b0;
+      if (write && select_irq_enable) begin
+        irq_enable    <= command_wdata[0];
+        commit_enable <= command_wdata[1];
+      end
+      irq_request <= (irq_flag && irq_enable) || (commit_flag && commit_enable);
     end
 
   // ROUTE
@@ -546,8 +560,8 @@
                     | ({32{select_commit}}      & 32'(pending))
                     | ({32{select_status}}      & 32'({hist_idle_bank, pending}))
                     | ({32{select_frame_count}} & 32'(frame_count))
-                    | ({32{select_irq_status}}  & 32'(irq_flag))
-                    | ({32{select_irq_enable}}  & 32'(irq_enable))
+                    | ({32{select_irq_status}}  & 32'({commit_flag, irq_flag}))
+                    | ({32{select_irq_enable}}  & 32'({commit_enable, irq_enable}))
                     | ({32{select_route}}       & 32'(route_shadow))
                     | ({32{select_matrix}}      & 32'(matrix_read))
                     | ({32{select_lut_index}}   & 32'({lut_b, lut_g, lut_r}))
