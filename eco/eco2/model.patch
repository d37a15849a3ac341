--- a/model/tone_model_pkg.sv
+++ b/model/tone_model_pkg.sv
@@ -9,6 +9,7 @@
   localparam int CURVE_COUNT     = 6;
   localparam int MAX_KNOTS       = 65;
   localparam int PIPE_LATENCY    = 16;
+  localparam int TOKEN_EXIT      = 17;  // edges from token acceptance to pending clear
 
   // REGISTER MAP
   localparam bit [13:0] ADDR_ID          = 14'h000;
@@ -27,11 +28,12 @@
   localparam bit [13:0] ADDR_HIST        = 14'h400;
   localparam bit [13:0] ADDR_CURVE       = 14'h1000;
 
-  localparam bit [31:0] ID_VALUE     = 32'h5452_0002;
+  localparam bit [31:0] ID_VALUE     = 32'h5452_0003;
   localparam int        ROUTE_RESET  = 2;
   localparam bit [31:0] WINDOW_RESET = 32'h0FFF_0000;  // first 0, last 4095
   localparam bit [31:0] WINDOW_BITS  = 32'h0FFF_0FFF;
   localparam int        POSITION_MAX = 4095;
+  localparam bit [31:0] IRQ_BITS     = 32'h3;      // [0] swap, [1] commit
 
   // Register classes, which decide how an access completes.
   localparam int REG_UNMAPPED   = 0;
@@ -466,6 +468,12 @@
     endfunction
   endclass
 
+  // INTERRUPT REQUEST
+  // Each flag of IRQ_STATUS raises the request when its IRQ_ENABLE bit is set.
+  function automatic bit irq_request(bit [31:0] flags, bit [31:0] enable);
+    return |(flags & enable & IRQ_BITS);
+  endfunction
+
   // REGISTERS
   class tone_regs;
     tone_params shadow;
@@ -552,7 +560,7 @@
       if (address == ADDR_ROUTE) shadow.route = int'(data[1:0]);
       else if (address == ADDR_HIST_WINDOW_X) shadow.window_x = data & WINDOW_BITS;
       else if (address == ADDR_HIST_WINDOW_Y) shadow.window_y = data & WINDOW_BITS;
-      else if (address == ADDR_IRQ_ENABLE) irq_enable = {31'b0, data[0]};
+      else if (address == ADDR_IRQ_ENABLE) irq_enable = data & IRQ_BITS;
       else if (address >= ADDR_MATRIX && address <= ADDR_MATRIX + 32)
         shadow.matrix[int'(address - ADDR_MATRIX) >> 2] = sign_extend11(int'(data[10:0]));
       else if (address == ADDR_LUT_INDEX) begin
