--- a/rtl/histogram.sv
+++ b/rtl/histogram.sv
@@ -245,6 +245,7 @@
 
   sram_128x64 u_hist_bank0 (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read_enable   (read_enable[0]),
     .read_address  (read_address[0]),
     .read_data     (read_data[0]),
@@ -256,6 +257,7 @@
 
   sram_128x64 u_hist_bank1 (
     .clk           (clk),
+    .scan_en       (scan_en),
     .read_enable   (read_enable[1]),
     .read_address  (read_address[1]),
     .read_data     (read_data[1]),
--- a/rtl/lut_banks.sv
+++ b/rtl/lut_banks.sv
@@ -21,6 +21,7 @@
 );
 
   logic [7:0]       write_enable;
+  logic [7:0]       read_enable;
   logic [63:0]      write_word;
   // Bits [63:60] of a node word are always zero and are not registered.
   /* verilator lint_off UNUSEDSIGNAL */
@@ -35,37 +36,56 @@
 
   assign write_word = {4'b0, lut_write_data};
 
+  // CORNER BANKS, STAGE 7
+  // A pixel needs only the four banks that hold the corners of its
+  // tetrahedron, which the corner crossbar selects at stage 9 from the same
+  // parity and axes. The four are always distinct, so four banks are read
+  // for each pixel; an unread bank keeps its last word on its output, and
+  // the crossbar never selects it.
+  always_comb begin
+    logic [3:0][2:0] corner_bank;
+    corner_bank[0] = parity;
+    corner_bank[1] = parity ^ axis_a;
+    corner_bank[2] = parity ^ axis_a ^ axis_b;
+    corner_bank[3] = ~parity;
+    // Every stage loads while the core reset holds, so every bank is read
+    // then too, and the pixel held at the input leaves with its own words.
+    for (int bank = 0; bank < 8; bank++)
+      read_enable[bank] = !reset_n || valid[7] && (corner_bank[0] == 3'(bank) || corner_bank[1] == 3'(bank) ||
+                                                   corner_bank[2] == 3'(bank) || corner_bank[3] == 3'(bank));
+  end
+
   // BANK MACROS
   sram_128x64 u_lut_bank0 (
-    .clk (clk), .read_enable (valid[7]), .read_address (bank_address[0]), .read_data (read_data[0]),
+    .clk (clk), .scan_en (scan_en), .read_enable (read_enable[0]), .read_address (bank_address[0]), .read_data (read_data[0]),
     .write_enable (write_enable[0]), .write_address (lut_write_address), .write_data (write_word), .write_mask ('1)
   );
   sram_128x64 u_lut_bank1 (
-    .clk (clk), .read_enable (valid[7]), .read_address (bank_address[1]), .read_data (read_data[1]),
+    .clk (clk), .scan_en (scan_en), .read_enable (read_enable[1]), .read_address (bank_address[1]), .read_data (read_data[1]),
     .write_enable (write_enable[1]), .write_address (lut_write_address), .write_data (write_word), .write_mask ('1)
   );
   sram_128x64 u_lut_bank2 (
-    .clk (clk), .read_enable (valid[7]), .read_address (bank_address[2]), .read_data (read_data[2]),
+    .clk (clk), .scan_en (scan_en), .read_enable (read_enable[2]), .read_address (bank_address[2]), .read_data (read_data[2]),
     .write_enable (write_enable[2]), .write_address (lut_write_address), .write_data (write_word), .write_mask ('1)
   );
   sram_128x64 u_lut_bank3 (
-    .clk (clk), .read_enable (valid[7]), .read_address (bank_address[3]), .read_data (read_data[3]),
+    .clk (clk), .scan_en (scan_en), .read_enable (read_enable[3]), .read_address (bank_address[3]), .read_data (read_data[3]),
     .write_enable (write_enable[3]), .write_address (lut_write_address), .write_data (write_word), .write_mask ('1)
   );
   sram_128x64 u_lut_bank4 (
-    .clk (clk), .read_enable (valid[7]), .read_address (bank_address[4]), .read_data (read_data[4]),
+    .clk (clk), .scan_en (scan_en), .read_enable (read_enable[4]), .read_address (bank_address[4]), .read_data (read_data[4]),
     .write_enable (write_enable[4]), .write_address (lut_write_address), .write_data (write_word), .write_mask ('1)
   );
   sram_128x64 u_lut_bank5 (
-    .clk (clk), .read_enable (valid[7]), .read_address (bank_address[5]), .read_data (read_data[5]),
+    .clk (clk), .scan_en (scan_en), .read_enable (read_enable[5]), .read_address (bank_address[5]), .read_data (read_data[5]),
     .write_enable (write_enable[5]), .write_address (lut_write_address), .write_data (write_word), .write_mask ('1)
   );
   sram_128x64 u_lut_bank6 (
-    .clk (clk), .read_enable (valid[7]), .read_address (bank_address[6]), .read_data (read_data[6]),
+    .clk (clk), .scan_en (scan_en), .read_enable (read_enable[6]), .read_address (bank_address[6]), .read_data (read_data[6]),
     .write_enable (write_enable[6]), .write_address (lut_write_address), .write_data (write_word), .write_mask ('1)
   );
   sram_128x64 u_lut_bank7 (
-    .clk (clk), .read_enable (valid[7]), .read_address (bank_address[7]), .read_data (read_data[7]),
+    .clk (clk), .scan_en (scan_en), .read_enable (read_enable[7]), .read_address (bank_address[7]), .read_data (read_data[7]),
     .write_enable (write_enable[7]), .write_address (lut_write_address), .write_data (write_word), .write_mask ('1)
   );
 
--- a/rtl/sram_128x64.sv
+++ b/rtl/sram_128x64.sv
@@ -1,6 +1,7 @@
 // One 128 x 64 register file macro with separate read and write ports.
 module sram_128x64 (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        read_enable,
   input  logic [6:0]  read_address,
   output logic [63:0] read_data,
@@ -10,12 +11,33 @@
   input  logic [63:0] write_mask     // 1 writes the bit
 );
 
+  // CLOCK GATES
+  // The macro's view charges each edge of rclk and wclk, enabled or not, so
+  // each clock pin has a gate of its own that passes only the edges of its
+  // accesses. scan_en holds both open, as it does every gate of the block.
+  // ren_in and wen_in keep their signals.
+  logic read_clk, write_clk;
+
+  clock_gate u_read_gate (
+    .clk       (clk),
+    .enable    (read_enable),
+    .scan_en   (scan_en),
+    .gated_clk (read_clk)
+  );
+
+  clock_gate u_write_gate (
+    .clk       (clk),
+    .enable    (write_enable),
+    .scan_en   (scan_en),
+    .gated_clk (write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
