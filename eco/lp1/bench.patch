--- a/tb/tone_engine_tb.sv
+++ b/tb/tone_engine_tb.sv
@@ -707,6 +707,7 @@
   wire [GATE_COUNT-1:0] gated_clock;
   int    gate_stage[GATE_COUNT];
   int    gate_loop[GATE_COUNT] = '{default: -1};   // H0 to H3 as 0 to 3
+  int    gate_bank[GATE_COUNT] = '{default: -1};   // LUT bank of a read register gate
   string gate_name[GATE_COUNT];
   int    gate_opened[GATE_COUNT];
   int    gate_closed[GATE_COUNT];
@@ -773,6 +774,73 @@
     gate_loop[H3_GATE] = 3;
   end
 
+  // read register gates
+  initial for (int bank = 0; bank < 8; bank++) gate_bank[17 + bank] = bank;
+
+  // MACRO CLOCK GATE PROBES
+  // Each macro's rclk and wclk come from gates inside its wrapper. The enable
+  // is taken at the wrapper's port, which also drives ren_in or wen_in, so a
+  // gate tied open inside the wrapper still shows against it.
+  localparam int MACRO_COUNT = 10;      // LUT banks 0 to 7, then histogram banks 0 and 1
+
+  wire [MACRO_COUNT-1:0] macro_clock[2];        // read, write
+  wire [MACRO_COUNT-1:0] macro_enable[2];
+  wire [MACRO_COUNT-1:0] macro_scan_en[2];
+  string macro_name[MACRO_COUNT];
+  string macro_leaf[MACRO_COUNT];
+  int    macro_opened[2][MACRO_COUNT];
+  int    macro_closed[2][MACRO_COUNT];
+  string macro_gate[2] = '{"u_read_gate", "u_write_gate"};
+
+`define MACRO_PROBE(index, block, macro) \
+  assign macro_clock[0][index] = dut.block.macro.u_read_gate.gated_clk; \
+  assign macro_clock[1][index] = dut.block.macro.u_write_gate.gated_clk; \
+  assign macro_enable[0][index] = dut.block.macro.read_enable; \
+  assign macro_enable[1][index] = dut.block.macro.write_enable; \
+  assign macro_scan_en[0][index] = dut.block.macro.u_read_gate.scan_en; \
+  assign macro_scan_en[1][index] = dut.block.macro.u_write_gate.scan_en; \
+  initial begin macro_name[index] = `"block.macro`"; macro_leaf[index] = `"macro`"; end
+
+  `MACRO_PROBE(0, u_lut_banks, u_lut_bank0)
+  `MACRO_PROBE(1, u_lut_banks, u_lut_bank1)
+  `MACRO_PROBE(2, u_lut_banks, u_lut_bank2)
+  `MACRO_PROBE(3, u_lut_banks, u_lut_bank3)
+  `MACRO_PROBE(4, u_lut_banks, u_lut_bank4)
+  `MACRO_PROBE(5, u_lut_banks, u_lut_bank5)
+  `MACRO_PROBE(6, u_lut_banks, u_lut_bank6)
+  `MACRO_PROBE(7, u_lut_banks, u_lut_bank7)
+  `MACRO_PROBE(8, u_histogram, u_hist_bank0)
+  `MACRO_PROBE(9, u_histogram, u_hist_bank1)
+`undef MACRO_PROBE
+
+  // CORNER BANKS
+  // The banks of a pixel's four corners are p, p xor bit(a), p xor bit(a) xor
+  // bit(b) and p xor 7, decoded here from the stage-7 registers of the LUT
+  // address. Only those four banks may be read for the pixel, at the edge
+  // that moves it into stage 8, and only their read registers load at the
+  // next edge.
+  function automatic bit [7:0] corner_banks(bit [2:0] parity, bit [2:0] axis_a, bit [2:0] axis_b);
+    bit [7:0] banks = '0;
+    banks[parity] = 1'b1;
+    banks[parity ^ axis_a] = 1'b1;
+    banks[parity ^ axis_a ^ axis_b] = 1'b1;
+    banks[~parity] = 1'b1;
+    return banks;
+  endfunction
+
+  bit [7:0] corner_stage7 = '0;
+  bit [7:0] corner_stage8 = '0;
+  bit [7:0] lut_read = '0;              // banks read at the last edge
+  bit [7:0] register_read = '0;         // read registers loaded at the last edge
+  int       lut_reads_expected[8];
+  int       lut_node_writes = 0;
+
+  // LUT node writes that the core performed
+  always @(posedge pclk)
+    if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 && apb_pwrite === 1'b1 &&
+        apb_paddr == ADDR_LUT_HDR && apb_pslverr === 1'b0)
+      lut_node_writes++;
+
   // EXPECTED GATE STATE
   // A stage's gate passes an edge exactly where a pixel enters the stage or
   // the core reset acts, which the reset synchronizer's flop shows on tready.
@@ -790,6 +858,9 @@
   bit [3:0]  entering_loop;
   bit [3:0]  loop_doubt;
   bit        gate_model_known = 1'b0;
+  bit        gate_reset_edge = 1'b0;
+  bit [MACRO_COUNT-1:0] access[2];      // enables at the last edge
+  bit [MACRO_COUNT-1:0] access_scan[2];
   longint    gate_edges = 0;
   longint    gate_doubts = 0;
 
@@ -804,6 +875,12 @@
         gate_doubts++;
         continue;
       end
+      if (gate_bank[g] >= 0 && expected && !gate_reset_edge && !register_read[gate_bank[g]]) begin
+        if (gated_clock[g] === 1'b1)
+          fail($sformatf("stage %0d clock gate %s passed an edge for a bank that holds no corner at cycle %0d",
+                         gate_stage[g], gate_name[g], cycle));
+        continue;
+      end
       if (gated_clock[g] === 1'b1 && !expected)
         fail($sformatf("stage %0d clock gate %s passed an edge with the stage idle and no reset at cycle %0d",
                        gate_stage[g], gate_name[g], cycle));
@@ -813,6 +890,38 @@
     end
   endfunction
 
+  // A macro clock has an edge exactly where its enable was high with scan_en
+  // low, and a LUT bank's read clock only for a corner of the pixel leaving
+  // stage 7. Reset edges are left out of the corner check, because a flush
+  // in reset may read any bank.
+  function automatic void check_macro_gates();
+    bit open;
+    for (int port = 0; port < 2; port++)
+      for (int m = 0; m < MACRO_COUNT; m++) begin
+        open = macro_clock[port][m] === 1'b1;
+        if (open) macro_opened[port][m]++;
+        else macro_closed[port][m]++;
+        if (open && access_scan[port][m] !== 1'b0)
+          fail($sformatf("macro clock gate %s.%s passed an edge with scan_en high at cycle %0d",
+                         macro_name[m], macro_gate[port], cycle));
+        else if (open && access[port][m] !== 1'b1)
+          fail($sformatf("macro clock gate %s.%s passed an edge with its enable low at cycle %0d",
+                         macro_name[m], macro_gate[port], cycle));
+        else if (!open && access[port][m] === 1'b1 && access_scan[port][m] === 1'b0)
+          fail($sformatf("macro clock gate %s.%s blocked an edge with its enable high at cycle %0d",
+                         macro_name[m], macro_gate[port], cycle));
+        if (port == 0 && m < 8 && !gate_reset_edge) begin
+          if (lut_read[m]) lut_reads_expected[m]++;
+          if (open && !lut_read[m])
+            fail($sformatf("LUT bank %0d read clock had an edge for a bank that holds no corner at cycle %0d",
+                           m, cycle));
+          else if (!open && lut_read[m])
+            fail($sformatf("LUT bank %0d read clock had no edge for a corner of the pixel at stage 7 at cycle %0d",
+                           m, cycle));
+        end
+      end
+  endfunction
+
   // The gated clock is sampled in the middle of the high phase, where it
   // is high exactly when its gate passed the edge.
   always @(posedge clk) begin
@@ -827,6 +936,14 @@
     loop_doubt = reset_edge ? '0 : {h2_doubt, stage_full[9:7] & stage_doubt[9:7]};
     h2_live = !reset_edge && loaded[9] && !dropped;
     h2_doubt = !reset_edge && stage_full[9] && stage_doubt[9];
+    gate_reset_edge = reset_edge;
+    lut_read = stage_full[7] ? corner_stage7 : '0;
+    register_read = corner_stage8;
+    corner_stage8 = corner_stage7;
+    for (int port = 0; port < 2; port++) begin
+      access[port] = macro_enable[port];
+      access_scan[port] = macro_scan_en[port];
+    end
     stage_full = reset_edge ? '0 : {stage_full[15:1], take};
     stage_sof = reset_edge ? '0 : {stage_sof[15:1], take && pix_tuser === 1'b1};
     stage_counted = reset_edge ? '0 : {stage_counted[15:1], 1'b0};
@@ -839,7 +956,11 @@
       stage_counted[1] = input_counted[1];
       stage_doubt[1] = input_counted == 3;
     end
-    if (checking && gate_model_known) check_gates();
+    corner_stage7 = corner_banks(dut.u_lut_address.parity, dut.u_lut_address.axis_a, dut.u_lut_address.axis_b);
+    if (checking && gate_model_known) begin
+      check_gates();
+      check_macro_gates();
+    end
   end
 
   // Every gate must have been seen both ways, or the check saw nothing.
@@ -853,6 +974,30 @@
       end
     $display("clock gates: %0d checked on %0d edges, %0d never seen both open and closed, %0d loop gate edges left unjudged",
              GATE_COUNT, gate_edges, never, gate_doubts);
+    macro_summary();
+  endfunction
+
+  // Every macro gate must be seen closed. A LUT bank's read gate must be
+  // seen open where the corner decode read the bank, and its write gate where
+  // the run loaded the whole LUT, which writes every bank. The histogram
+  // banks' gates are not required to open, because whether a bank's port is
+  // used depends on forwarding, the window and the swaps, which this model
+  // does not follow bank by bank.
+  function automatic void macro_summary();
+    string counts = "";
+    bit    required;
+    for (int port = 0; port < 2; port++)
+      for (int m = 0; m < MACRO_COUNT; m++) begin
+        required = (m < 8) && (port == 0 ? lut_reads_expected[m] > 0 : lut_node_writes >= NODE_COUNT);
+        if (macro_closed[port][m] == 0 || (required && macro_opened[port][m] == 0))
+          fail($sformatf("macro clock gate %s.%s was open on %0d and closed on %0d edges", macro_name[m],
+                         macro_gate[port], macro_opened[port][m], macro_closed[port][m]));
+      end
+    for (int m = 0; m < MACRO_COUNT; m++)
+      counts = {counts, $sformatf("%s %s %0d/%0d %0d/%0d", m ? "," : "", macro_leaf[m],
+                                  macro_opened[0][m], macro_closed[0][m], macro_opened[1][m], macro_closed[1][m])};
+    $display("macro clock gates: %0d checked on %0d edges after %0d LUT node writes, read and write edges open/closed%s",
+             2 * MACRO_COUNT, gate_edges, lut_node_writes, counts);
   endfunction
 
   // BIN WRAP
