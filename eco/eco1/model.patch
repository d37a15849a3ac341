--- a/model/tone_model_pkg.sv
+++ b/model/tone_model_pkg.sv
@@ -22,18 +22,23 @@
   localparam bit [13:0] ADDR_LUT_INDEX   = 14'h080;
   localparam bit [13:0] ADDR_LUT_SDR     = 14'h084;
   localparam bit [13:0] ADDR_LUT_HDR     = 14'h088;
+  localparam bit [13:0] ADDR_HIST_WINDOW_X = 14'h0C0;
+  localparam bit [13:0] ADDR_HIST_WINDOW_Y = 14'h0C4;
   localparam bit [13:0] ADDR_HIST        = 14'h400;
   localparam bit [13:0] ADDR_CURVE       = 14'h1000;
 
-  localparam bit [31:0] ID_VALUE     = 32'h5452_0001;
+  localparam bit [31:0] ID_VALUE     = 32'h5452_0002;
   localparam int        ROUTE_RESET  = 2;
+  localparam bit [31:0] WINDOW_RESET = 32'h0FFF_0000;  // first 0, last 4095
+  localparam bit [31:0] WINDOW_BITS  = 32'h0FFF_0FFF;
+  localparam int        POSITION_MAX = 4095;
 
   // Register classes, which decide how an access completes.
   localparam int REG_UNMAPPED   = 0;
   localparam int REG_MISALIGNED = 1;
   localparam int REG_READ_ONLY  = 2;  // a write to ID, STATUS, FRAME_COUNT or HIST
   localparam int REG_BAD_INDEX  = 3;  // a LUT_INDEX write with a field above 8
-  localparam int REG_SHADOWED   = 4;  // ROUTE, MATRIX, CURVE and COMMIT writes
+  localparam int REG_SHADOWED   = 4;  // ROUTE, MATRIX, CURVE, window and COMMIT writes
   localparam int REG_PLAIN      = 5;
 
   // ARITHMETIC
@@ -241,6 +246,8 @@
     int route;
     int knot[CURVE_COUNT][MAX_KNOTS];
     bit knots_known;
+    bit [31:0] window_x;
+    bit [31:0] window_y;
 
     function new();
       reset_matrix_route();
@@ -251,6 +258,14 @@
     function void reset_matrix_route();
       foreach (matrix[i]) matrix[i] = (i % 4 == 0) ? 256 : 0;
       route = ROUTE_RESET;
+      window_x = WINDOW_RESET;
+      window_y = WINDOW_RESET;
+    endfunction
+
+    // Whether a pixel at this column and line is counted in the histogram.
+    function bit window_contains(int column, int line);
+      return column >= int'(window_x[11:0]) && column <= int'(window_x[27:16]) &&
+             line >= int'(window_y[11:0]) && line <= int'(window_y[27:16]);
     endfunction
 
     function tone_params copy();
@@ -259,11 +274,14 @@
       result.route = route;
       result.knot = knot;
       result.knots_known = knots_known;
+      result.window_x = window_x;
+      result.window_y = window_y;
       return result;
     endfunction
 
     function bit same_as(tone_params other);
       if (route != other.route || knots_known != other.knots_known) return 0;
+      if (window_x != other.window_x || window_y != other.window_y) return 0;
       foreach (matrix[i])
         if (matrix[i] != other.matrix[i]) return 0;
       for (int c = 0; c < CURVE_COUNT; c++)
@@ -316,6 +334,40 @@
     return histogram_bin(shaper(luminance(y[0], y[1], y[2])));
   endfunction
 
+  // PIXEL POSITION
+  // Column and line of each accepted pixel, for the histogram window. Both
+  // restart at an SOF pixel, the column also after an EOL pixel, and both
+  // stop at 4095. A core reset clears them.
+  class tone_position;
+    int column;
+    int line;
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      column = 0;
+      line = 0;
+    endfunction
+
+    // Returns the position of the pixel and moves on to the next one.
+    function void take(bit sof, bit eol, output int pixel_column, output int pixel_line);
+      if (sof) begin
+        column = 0;
+        line = 0;
+      end
+      pixel_column = column;
+      pixel_line = line;
+      if (eol) begin
+        column = 0;
+        if (line < POSITION_MAX) line++;
+      end else if (column < POSITION_MAX) begin
+        column++;
+      end
+    endfunction
+  endclass
+
   // HISTOGRAM
   // One frame as the idle bank shows it, and the time span in which it is
   // the idle bank's content.
@@ -362,8 +414,11 @@
       return active_bank ^ 1;
     endfunction
 
-    // swap_time is the edge that loads the SOF pixel into H0
-    function void add_pixel(bit sof, int bin, bit bin_known, realtime swap_time);
+    // swap_time is the edge that loads the SOF pixel into H0. A pixel
+    // outside the window swaps the banks when it is an SOF pixel, and adds
+    // no count.
+    function void add_pixel(bit sof, int bin, bit bin_known, realtime swap_time,
+                            bit counted = 1);
       if (sof) begin
         hist_frame finished = new();
         for (int i = 0; i < BIN_COUNT; i++) finished.counts[i] = count[active_bank][i];
@@ -380,6 +435,7 @@
         irq_flag = 1;
         frame_known = 1;
       end
+      if (!counted) return;
       count[active_bank][bin] = count[active_bank][bin] + 1;
       if (!bin_known) frame_known = 0;
     endfunction
@@ -454,7 +510,8 @@
       if (address[1:0] != 0) return REG_MISALIGNED;
       if (address == ADDR_ID || address == ADDR_STATUS || address == ADDR_FRAME_COUNT)
         return write ? REG_READ_ONLY : REG_PLAIN;
-      if (address == ADDR_COMMIT || address == ADDR_ROUTE)
+      if (address == ADDR_COMMIT || address == ADDR_ROUTE ||
+          address == ADDR_HIST_WINDOW_X || address == ADDR_HIST_WINDOW_Y)
         return write ? REG_SHADOWED : REG_PLAIN;
       if (address == ADDR_IRQ_STATUS || address == ADDR_IRQ_ENABLE) return REG_PLAIN;
       if (address >= ADDR_MATRIX && address <= ADDR_MATRIX + 32)
@@ -493,6 +550,8 @@
     // are left to the caller, which keeps the time line of both.
     function void apply_write(bit [13:0] address, bit [31:0] data, tone_lut lut);
       if (address == ADDR_ROUTE) shadow.route = int'(data[1:0]);
+      else if (address == ADDR_HIST_WINDOW_X) shadow.window_x = data & WINDOW_BITS;
+      else if (address == ADDR_HIST_WINDOW_Y) shadow.window_y = data & WINDOW_BITS;
       else if (address == ADDR_IRQ_ENABLE) irq_enable = {31'b0, data[0]};
       else if (address >= ADDR_MATRIX && address <= ADDR_MATRIX + 32)
         shadow.matrix[int'(address - ADDR_MATRIX) >> 2] = sign_extend11(int'(data[10:0]));
@@ -522,6 +581,8 @@
       known = 1;
       if (address == ADDR_ID) value = ID_VALUE;
       else if (address == ADDR_ROUTE) value = shadow.route;
+      else if (address == ADDR_HIST_WINDOW_X) value = shadow.window_x;
+      else if (address == ADDR_HIST_WINDOW_Y) value = shadow.window_y;
       else if (address == ADDR_IRQ_ENABLE) value = irq_enable;
       else if (address >= ADDR_MATRIX && address <= ADDR_MATRIX + 32)
         value = shadow.matrix[int'(address - ADDR_MATRIX) >> 2] & 32'h7FF;
