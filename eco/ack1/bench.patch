--- a/tb/tone_engine_tb.sv
+++ b/tb/tone_engine_tb.sv
@@ -1269,15 +1269,21 @@
       fail($sformatf("write of %08h to %04h %s", data, address,
                      error ? "was refused with PSLVERR" : "completed without PSLVERR"));
 
-    // A write that met a core reset was cleared by it, or never performed.
-    // The LUT node has no reset, so it may hold either value.
+    // A write that met a core reset and completed with PSLVERR was not
+    // performed. One that completed without it was performed before the
+    // reset acted, which cleared it where the register has a reset; a LUT
+    // node and a knot's shadow keep it, and the active knot took it in reset.
     if (core_reset_time >= start - clk_period) begin
       if (change != null) begin
-        change.new_version = lut.copy();
-        change.new_version.forget_node(change.node);
+        if (error) change.new_version = change.old_version;
         lut = change.new_version;
         change.done = done;
       end
+      if (!error && completed && kind == REG_SHADOWED && address >= ADDR_CURVE) begin
+        regs.apply_write(address, data, lut);
+        regs.active.knot = regs.shadow.knot;
+        regs.active.knots_known = regs.shadow.knots_known;
+      end
       drop_commit(record);
       prune_records();
       return;
@@ -2705,12 +2711,15 @@
   // its setup edge to past its completion. The write is performed or not,
   // and no other register or LUT node changes. Where presetn falls alone,
   // LUT_INDEX tells whether a node write was performed. Where rst_n falls,
-  // the registers are cleared and the node may hold either value.
+  // the registers are cleared; the node holds the new word if the write
+  // completed without PSLVERR and the old one if with it, or either where
+  // presetn falls too and cuts the access short.
   task automatic reset_edge_trial(int kind, int trial);
     bit [13:0] targets[5] = '{ADDR_ROUTE, ADDR_MATRIX + 14'h8, ADDR_LUT_INDEX, ADDR_LUT_SDR, ADDR_LUT_HDR};
     bit [13:0] address;
     bit [31:0] value, prior = 0, index_prior = 0, seen = 0, index_seen = 0, read_data = 0;
     bit known, error, completed;
+    bit [29:0] sdr_prior;
     int waits, node[3];
     realtime start, done, write_start, reset_time;
 
@@ -2719,6 +2728,7 @@
     void'(regs.static_read(address, prior, known));
     void'(regs.static_read(ADDR_LUT_INDEX, index_prior, known));
     node = '{regs.lut_r, regs.lut_g, regs.lut_b};
+    sdr_prior = regs.lut_sdr;
     write_start = pclk_fall_after(4);
     reset_time = write_start + (trial / 2 + 0.5) * pclk_period + ((trial % 2) ? 0.02 : -0.02);
     fork
@@ -2747,7 +2757,11 @@
       else if (seen != prior)
         fail($sformatf("%04h reads %08h after presetn, expected %08h or %08h", address, seen, prior, value));
     end else begin
-      if (address == ADDR_LUT_HDR) lut.forget_node(node);
+      if (address == ADDR_LUT_HDR) begin
+        if (kind == 2) lut.forget_node(node);
+        else if (!completed) fail("LUT_HDR write in flight at rst_n did not complete");
+        else if (!error) lut.write_node(node[0], node[1], node[2], sdr_prior, value[29:0]);
+      end
       apb_access(1'b0, address, 32'h0, seen, error, waits, start, done, completed);
       if (!completed) fail("first access after the reset did not complete");
       repeat (6) @(negedge pclk);
@@ -2755,6 +2769,102 @@
     check_writable();
   endtask
 
+  // A CURVE knot or LUT_HDR write starts on a fixed pclk phase, and rst_n
+  // alone falls step clk cycles after that, so that over the steps the reset
+  // acts at every core edge from before the request rises until after the
+  // access has completed. A write that completed without PSLVERR was
+  // performed, and one that completed with it changed nothing: the knot
+  // reads back its new or its old value, and pixels on the node render from
+  // its new or its old word.
+  int reset_writes[2][2];               // [node write][performed]
+  int knots_read_back = 0;
+
+  task automatic reset_write_trial(bit node_write, int step);
+    bit [13:0] address;
+    bit [31:0] value, seen, read_data;
+    bit [29:0] sdr;
+    bit [47:0] pixels[$];
+    int curve, knot, prior_knot, position[3], low[3], waits;
+    bit error, completed;
+    realtime write_start, reset_time, start, done;
+
+    wait_commit_clear();
+    if (node_write) begin
+      foreach (position[c]) position[c] = $urandom_range(7);
+      sdr = 30'($urandom);
+      write_reg(ADDR_LUT_INDEX, 32'((position[2] << 8) | (position[1] << 4) | position[0]));
+      write_reg(ADDR_LUT_SDR, {2'b0, sdr});
+      if (!lut.node_known(position[0], position[1], position[2]))
+        fail($sformatf("LUT node %0d %0d %0d is not known before its write", position[0], position[1],
+                       position[2]));
+      address = ADDR_LUT_HDR;
+      value = {2'b0, 30'($urandom)};
+    end else begin
+      curve = step % CURVE_COUNT;
+      knot = $urandom_range(SEGMENTS);
+      address = ADDR_CURVE + 14'(curve * 512 + 4 * knot);
+      prior_knot = regs.shadow.knot[curve][knot];
+      value = {22'b0, ~prior_knot[9:0]};
+    end
+    if (!regs.shadow.knots_known) fail("the knots are not known before a reset write trial");
+
+    write_start = pclk_fall_after(4);
+    reset_time = between_clocks(write_start + step * clk_period);
+    fork
+      begin
+        #(write_start - $realtime);
+        apb_access(1'b1, address, value, read_data, error, waits, start, done, completed);
+      end
+      begin
+        #(reset_time - $realtime);
+        assert_resets(0);
+        hold_and_release(0, 1'b0);
+      end
+    join
+    if (!completed) begin
+      fail($sformatf("write of %08h to %04h in flight at rst_n did not complete", value, address));
+      return;
+    end
+    reset_writes[node_write][!error]++;
+
+    // The core performed the write before the reset acted, or not at all.
+    if (!error) begin
+      if (node_write) lut.write_node(position[0], position[1], position[2], sdr, value[29:0]);
+      else begin
+        regs.apply_write(address, value, lut);
+        regs.active.knot = regs.shadow.knot;
+        regs.active.knots_known = regs.shadow.knots_known;
+      end
+    end
+    repeat (6) @(negedge pclk);
+
+    if (!node_write) begin
+      read_reg_raw(address, seen);
+      if (seen != (error ? 32'(prior_knot) : value))
+        fail($sformatf("knot %04h reads %08h after a write of %08h that completed %s PSLVERR at rst_n step %0d, expected %08h",
+                       address, seen, value, error ? "with" : "without", step,
+                       error ? 32'(prior_knot) : value));
+      else knots_read_back++;
+    end
+
+    // Pixels in the cell whose lowest corner is the node, one of them on the
+    // node itself, where the matrix is the identity after the reset. Pixels
+    // of a knot trial come from anywhere.
+    pixels.delete();
+    if (node_write) begin
+      foreach (low[c]) low[c] = position[c] == 0 ? 0 : 1 << (2 * position[c]);
+      pixels.push_back({low[2][15:0], low[1][15:0], low[0][15:0]});
+      for (int i = 0; i < 3; i++) begin
+        int near[3];
+        foreach (near[c]) near[c] = value_near_node(position[c]);
+        pixels.push_back({near[2][15:0], near[1][15:0], near[0][15:0]});
+      end
+    end else
+      for (int i = 0; i < 4; i++) pixels.push_back(natural_pixel());
+    send_frame(pixels, pixels.size());
+    drain();
+  endtask
+
   // presetn falls in the access phase of a histogram read, so the request
   // is high for one pclk cycle, five or six clk edges. The core asks the
   // histogram for the count two edges after it sees the request, and a swap
@@ -2973,6 +3083,22 @@
 
     // resets on pclk edges of a write, then every node read
     for (int trial = 0; trial < 16; trial++) reset_edge_trial(kind, trial);
+    if (kind == 0) begin
+      int checked_before = pixels_checked;
+      for (int step = 0; step < steps; step++) begin
+        reset_write_trial(1'b0, step);
+        reset_write_trial(1'b1, step);
+      end
+      $display("reset writes over %0d steps: knots %0d performed, %0d refused; nodes %0d performed, %0d refused; %0d knots read back, %0d port outputs checked",
+               steps, reset_writes[0][1], reset_writes[0][0], reset_writes[1][1], reset_writes[1][0],
+               knots_read_back, pixels_checked - checked_before);
+      foreach (reset_writes[n, p])
+        if (reset_writes[n][p] == 0)
+          fail($sformatf("no %s write was %s across the reset sweep", n ? "node" : "knot",
+                         p ? "performed" : "refused"));
+      if (pixels_checked - checked_before < 16 * steps)
+        fail("the reset write trials checked fewer port outputs than the 16 a step that they sent");
+    end
     if (kind == 1) begin
       for (int offset = -1; offset <= 1; offset++) hist_read_reset_trial(offset);
       for (int pattern = 0; pattern < 3; pattern++) stalled_read_reset_trial(pattern);
