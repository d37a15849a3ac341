--- a/tb/tone_engine_tb.sv
+++ b/tb/tone_engine_tb.sv
@@ -109,6 +109,7 @@
   lut_change    lut_changes[$];
   commit_record commits[$];
   write_window  irq_clears[$];
+  write_window  commit_clears[$];
   write_window  enable_changes[$];
   pixel_entry   out_queue0[$];
   pixel_entry   out_queue1[$];
@@ -281,58 +282,97 @@
     return mask;
   endfunction
 
-  function automatic int flag_at(realtime t);
+  // Set times of an IRQ_STATUS flag: each swap for the swap flag (0), and
+  // each token's exit for the commit flag (1). A token that raced its COMMIT
+  // leaves between the exits of two SOF pixels.
+  function automatic void flag_sets(int flag, ref realtime low[$], ref realtime high[$]);
+    low.delete();
+    high.delete();
+    if (flag == 0) begin
+      foreach (hist.frames[i])
+        if (hist.frames[i].number >= 0) begin
+          low.push_back(hist.frames[i].idle_from);
+          high.push_back(hist.frames[i].idle_from);
+        end
+    end else begin
+      foreach (commits[i])
+        if (commits[i].clear_min < NEVER) begin
+          low.push_back(commits[i].clear_min);
+          high.push_back(commits[i].clear_max);
+        end
+    end
+  endfunction
+
+  function automatic int flag_at(int flag, realtime t);
+    write_window clears[$];
     write_window clear = null;
+    realtime low[$], high[$];
     realtime after;
     bit set = 0, maybe = 0;
+    clears = flag ? commit_clears : irq_clears;
     after = core_reset_time;
-    foreach (irq_clears[i])
-      if (irq_clears[i].start <= t) clear = irq_clears[i];
+    foreach (clears[i])
+      if (clears[i].start <= t) clear = clears[i];
     if (clear != null) begin
       if (t <= clear.done) return 3;
       after = clear.done;
     end
-    foreach (hist.frames[i]) begin
-      realtime swap;
-      if (hist.frames[i].number < 0) continue;
-      swap = hist.frames[i].idle_from;
-      if (clear != null && swap >= clear.start - clk_period && swap <= clear.done + clk_period)
+    flag_sets(flag, low, high);
+    foreach (low[i]) begin
+      if (clear != null && high[i] >= clear.start - clk_period && low[i] <= clear.done + clk_period)
         maybe = 1;
-      else if (swap > after + clk_period && swap < t - clk_period) set = 1;
-      else if (swap >= t - clk_period && swap <= t + clk_period) maybe = 1;
+      else if (low[i] > after + clk_period && high[i] < t - clk_period) set = 1;
+      else if (high[i] >= t - clk_period && low[i] <= t + clk_period) maybe = 1;
     end
     if (set) return 2;
     if (maybe) return 3;
     return 1;
   endfunction
 
-  function automatic int flag_mask(realtime start, realtime done);
+  function automatic int flag_mask(int flag, realtime start, realtime done);
     int mask;
-    mask = flag_at(start) | flag_at(done);
-    foreach (hist.frames[i])
-      if (hist.frames[i].number >= 0 && hist.frames[i].idle_from >= start &&
-          hist.frames[i].idle_from <= done) mask |= 2;
+    realtime low[$], high[$];
+    mask = flag_at(flag, start) | flag_at(flag, done);
+    flag_sets(flag, low, high);
+    foreach (low[i])
+      if (low[i] <= done && high[i] >= start) mask |= 2;
     return mask;
   endfunction
 
-  function automatic int enable_at(realtime t);
+  function automatic int bit_mask(int value, int flag);
+    return ((value >> flag) & 1) ? 2 : 1;
+  endfunction
+
+  function automatic int enable_at(int flag, realtime t);
     write_window last = null;
-    if (enable_changes.size() == 0) return regs.irq_enable[0] ? 2 : 1;
-    if (enable_changes[0].start > t) return enable_changes[0].old_value ? 2 : 1;
+    if (enable_changes.size() == 0) return bit_mask(regs.irq_enable, flag);
+    if (enable_changes[0].start > t) return bit_mask(enable_changes[0].old_value, flag);
     foreach (enable_changes[i])
       if (enable_changes[i].start <= t) last = enable_changes[i];
-    if (t <= last.done) return (last.old_value ? 2 : 1) | (last.new_value ? 2 : 1);
-    return last.new_value ? 2 : 1;
+    if (t <= last.done) return bit_mask(last.old_value, flag) | bit_mask(last.new_value, flag);
+    return bit_mask(last.new_value, flag);
   endfunction
 
+  // The request level for every combination of flags and enables that the
+  // time lines allow.
   function automatic int irq_mask(realtime start, realtime done);
-    int flag, enable, level = 0;
-    flag = flag_mask(start, done);
-    enable = enable_at(start) | enable_at(done);
-    foreach (enable_changes[i])
-      if (enable_changes[i].start <= done && enable_changes[i].done >= start) enable = 3;
-    if ((flag & 2) && (enable & 2)) level |= 2;
-    if ((flag & 1) || (enable & 1)) level |= 1;
+    int flag[2], enable[2], level = 0;
+    for (int f = 0; f < 2; f++) begin
+      flag[f] = flag_mask(f, start, done);
+      enable[f] = enable_at(f, start) | enable_at(f, done);
+      foreach (enable_changes[i])
+        if (enable_changes[i].start <= done && enable_changes[i].done >= start) enable[f] = 3;
+    end
+    for (int combination = 0; combination < 16; combination++) begin
+      bit [31:0] flags, enables;
+      bit allowed;
+      allowed = 1;
+      flags = combination & 3;
+      enables = combination >> 2;
+      for (int f = 0; f < 2; f++)
+        if (!(flag[f] & bit_mask(flags, f)) || !(enable[f] & bit_mask(enables, f))) allowed = 0;
+      if (allowed) level |= irq_request(flags, enables) ? 2 : 1;
+    end
     return level;
   endfunction
 
@@ -341,6 +381,7 @@
       void'(lut_changes.pop_front());
     while (commits.size() > 8) void'(commits.pop_front());
     while (irq_clears.size() > 8) void'(irq_clears.pop_front());
+    while (commit_clears.size() > 8) void'(commit_clears.pop_front());
     while (enable_changes.size() > 8) void'(enable_changes.pop_front());
   endfunction
 
@@ -351,6 +392,7 @@
     position.reset();
     commits.delete();
     irq_clears.delete();
+    commit_clears.delete();
     enable_changes.delete();
     token_waiting = 0;
     commit_in_flight = 0;
@@ -382,7 +424,7 @@
   // token accepted at edge A.
   function automatic void carry_token();
     realtime now = $realtime;
-    realtime clear = now + (PIPE_LATENCY + 1) * clk_period + 0.1;
+    realtime clear = now + TOKEN_EXIT * clk_period + 0.1;
     frame_alt = null;
     frame_group = 0;
     frame_token[frame_in] = 0;
@@ -1019,7 +1061,7 @@
     bit completed;
     lut_change change = null;
     commit_record record = null;
-    write_window clear = null, enable = null;
+    write_window clear = null, commit_clear = null, enable = null;
     kind = regs.classify(address, 1'b1, data);
 
     // effects that land somewhere inside the access
@@ -1050,12 +1092,18 @@
       clear.done = NEVER;
       irq_clears.push_back(clear);
     end
+    if (kind == REG_PLAIN && address == ADDR_IRQ_STATUS && data[1]) begin
+      commit_clear = new();
+      commit_clear.start = $realtime;
+      commit_clear.done = NEVER;
+      commit_clears.push_back(commit_clear);
+    end
     if (kind == REG_PLAIN && address == ADDR_IRQ_ENABLE) begin
       enable = new();
       enable.start = $realtime;
       enable.done = NEVER;
-      enable.old_value = regs.irq_enable[0];
-      enable.new_value = data[0];
+      enable.old_value = regs.irq_enable;
+      enable.new_value = data & IRQ_BITS;
       enable_changes.push_back(enable);
     end
 
@@ -1110,9 +1158,15 @@
           commit_waiting = record;
         end
       end
-    end else if (clear != null) begin
-      if (error) void'(irq_clears.pop_back());
-      else clear.done = done;
+    end else if (clear != null || commit_clear != null) begin
+      if (clear != null) begin
+        if (error) void'(irq_clears.pop_back());
+        else clear.done = done;
+      end
+      if (commit_clear != null) begin
+        if (error) void'(commit_clears.pop_back());
+        else commit_clear.done = done;
+      end
     end else if (enable != null) begin
       if (error) void'(enable_changes.pop_back());
       else begin
@@ -1162,8 +1216,8 @@
         fail($sformatf("FRAME_COUNT reads %0d, expected %0d to %0d", value, low % 65536, high % 65536));
     end
     if (address == ADDR_IRQ_STATUS) begin
-      mask = flag_mask(start, done);
-      if (value[31:1] != 0 || !(mask & (value[0] ? 2 : 1)))
+      if (value[31:2] != 0 || !(flag_mask(0, start, done) & (value[0] ? 2 : 1)) ||
+          !(flag_mask(1, start, done) & (value[1] ? 2 : 1)))
         fail($sformatf("IRQ_STATUS reads %08h", value));
     end
     if (address >= ADDR_HIST && address < ADDR_HIST + 4 * BIN_COUNT) begin
@@ -1942,7 +1996,7 @@
         small_set($urandom_range(63));
         write_reg(ADDR_COMMIT, 32'h1);
       end
-      if ($urandom_range(4) == 0) write_reg(ADDR_IRQ_ENABLE, $urandom_range(1));
+      if ($urandom_range(4) == 0) write_reg(ADDR_IRQ_ENABLE, $urandom_range(3));
       fork
         send_natural_frame(lines, width, $urandom_range(60), $urandom_range(12));
         begin
@@ -1957,7 +2011,7 @@
             2: read_check(ADDR_FRAME_COUNT);
             default: begin
               read_check(ADDR_IRQ_STATUS);
-              write_reg(ADDR_IRQ_STATUS, $urandom_range(1));
+              write_reg(ADDR_IRQ_STATUS, $urandom_range(3));
             end
           endcase
         end
@@ -2087,7 +2141,7 @@
     bit [31:0] value;
     bit [31:0] patterns[4] = '{32'h0ABC_0123, 32'h0123_0ABC, 32'hFFFF_FFFF, 32'hF000_F000};
     read_reg(ADDR_ID, value);
-    if (value != 32'h5452_0002) fail($sformatf("ID reads %08h", value));
+    if (value != 32'h5452_0003) fail($sformatf("ID reads %08h", value));
     for (int axis = 0; axis < 2; axis++) begin
       bit [13:0] address = axis ? ADDR_HIST_WINDOW_Y : ADDR_HIST_WINDOW_X;
       read_reg(address, value);
@@ -2760,7 +2814,7 @@
 
     // reset values that only the register table gives
     if (kind != 1) begin
-      write_reg(ADDR_IRQ_ENABLE, 32'h1);
+      write_reg(ADDR_IRQ_ENABLE, 32'h3);
       write_reg(ADDR_LUT_SDR, 32'h2AAA_AAAA);
     end
     for (int step = 0; step < steps; step++) reset_trial(kind, step);
@@ -2787,6 +2841,255 @@
     drain();
   endtask
 
+  // COMMIT INTERRUPT
+  // The request flop takes a flag at the clk edge after it sets, and apb_irq
+  // follows from the second pclk edge after that. A pclk edge within 20 ps
+  // of the request edge may take either level, so such a trial is not judged.
+  int irq_rises_checked = 0;
+
+  task automatic irq_rise_check(realtime request_edge, string source);
+    realtime rise;
+    rise = next_pclk_rise(request_edge);
+    if (rise - request_edge < 0.02) return;
+    rise += pclk_period;
+    if ($realtime > rise - 0.1) begin
+      fail($sformatf("the %s request rose at %0.3f ns, too late to check apb_irq", source, request_edge));
+      return;
+    end
+    #(rise - 0.1 - $realtime);
+    if (apb_irq !== 1'b0)
+      fail($sformatf("apb_irq rose before the second pclk edge after the %s request", source));
+    #0.2;
+    if (apb_irq !== 1'b1)
+      fail($sformatf("apb_irq did not rise at the second pclk edge after the %s request", source));
+    irq_rises_checked++;
+  endtask
+
+  // Returns in the low phase after an SOF pixel is accepted.
+  task automatic wait_sof_taken();
+    do @(posedge clk); while (pix_tvalid !== 1'b1 || pix_tready !== 1'b1 || pix_tuser !== 1'b1);
+    @(negedge clk);
+  endtask
+
+  task automatic expect_reg(bit [13:0] address, bit [31:0] expected, string label);
+    bit [31:0] value;
+    read_reg(address, value);
+    if (value !== expected)
+      fail($sformatf("%s: %04h reads %08h, expected %08h", label, address, value, expected));
+  endtask
+
+  // The access starts on the pclk phase of the commit run's sweeps, and the
+  // token pixel moves one cycle a step against it. Pass 0 reads the commit
+  // flag, pass 1 reads pending, and pass 2 clears the flag and reads it
+  // once the token has left.
+  task automatic commit_flag_trial(int pass, int offset, output bit seen);
+    realtime start, token_edge;
+    bit [31:0] value;
+    wait_commit_clear();
+    write_reg(ADDR_IRQ_STATUS, 32'h3);
+    write_reg(ADDR_COMMIT, 32'h1);
+    start = pclk_fall_after(30);
+    fork
+      begin
+        #(start - $realtime);
+        case (pass)
+          0: read_reg(ADDR_IRQ_STATUS, value);
+          1: read_reg(ADDR_COMMIT, value);
+          default: write_reg(ADDR_IRQ_STATUS, 32'h2);
+        endcase
+        seen = pass ? value[0] : value[1];
+      end
+      begin
+        #(before_edge(start + pclk_period / 2.0, offset) - $realtime);
+        send_pixel(natural_pixel(), 1'b1, 1'b0);
+        token_edge = $realtime - clk_high_ns;
+        for (int i = 1; i < 4; i++) send_pixel(natural_pixel(), 1'b0, i == 3);
+        stop_input();
+        if (pass < 2) irq_rise_check(token_edge + (TOKEN_EXIT + 1) * clk_period, "commit");
+      end
+    join
+    drain();
+    if (pass == 2) begin
+      read_reg(ADDR_IRQ_STATUS, value);
+      seen = value[1];
+    end
+  endtask
+
+  // The flag must read set at exactly the offsets where pending reads clear,
+  // and a clear on the edge that sets the flag must leave it set, so pass 2
+  // follows pass 1. The apb_irq rises of passes 0 and 1 place the set edge
+  // at TOKEN_EXIT edges after the token's acceptance.
+  localparam int SWEEP_FIRST = -8;
+  localparam int SWEEP_LAST = 6;
+
+  task automatic commit_flag_sweep();
+    bit seen[3][SWEEP_LAST - SWEEP_FIRST + 1];
+    int exit_offset = NO_OFFSET;
+    write_reg(ADDR_IRQ_ENABLE, 32'h2);
+    for (int pass = 0; pass < 3; pass++)
+      for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++)
+        commit_flag_trial(pass, offset, seen[pass][offset - SWEEP_FIRST]);
+    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+      int i;
+      i = offset - SWEEP_FIRST;
+      if (seen[0][i] == seen[1][i])
+        fail($sformatf("at offset %0d the commit flag reads %0d and pending %0d", offset, seen[0][i], seen[1][i]));
+      if (seen[2][i] != seen[1][i])
+        fail($sformatf("at offset %0d a clear left the commit flag %0d where pending read %0d",
+                       offset, seen[2][i], seen[1][i]));
+      if (seen[1][i] && exit_offset == NO_OFFSET) exit_offset = offset;
+    end
+    $display("commit flag sweep: pending first read set at offset %0d, %0d apb_irq rises checked",
+             exit_offset, irq_rises_checked);
+    if (exit_offset == NO_OFFSET || exit_offset == SWEEP_FIRST)
+      fail("the sweep does not hold the token's exit");
+  endtask
+
+  // Every enable with one pair of flags.
+  task automatic irq_levels(bit [1:0] flags, string label);
+    expect_reg(ADDR_IRQ_STATUS, flags, label);
+    for (int enable = 0; enable < 4; enable++) begin
+      write_reg(ADDR_IRQ_ENABLE, enable);
+      expect_reg(ADDR_IRQ_ENABLE, enable, label);
+      repeat (4) @(negedge pclk);
+      if (apb_irq !== irq_request(flags, enable))
+        fail($sformatf("%s: apb_irq is %b with IRQ_STATUS %0d and IRQ_ENABLE %0d", label, apb_irq, flags, enable));
+    end
+  endtask
+
+  task automatic commit_frame();
+    wait_commit_clear();
+    write_reg(ADDR_COMMIT, 32'h1);
+    send_natural_frame(1, 8);
+    drain();
+  endtask
+
+  task automatic irq_sources();
+    write_reg(ADDR_IRQ_STATUS, 32'h3);
+    irq_levels(2'b00, "both flags clear");
+    send_natural_frame(1, 8);
+    drain();
+    irq_levels(2'b01, "swap flag alone");
+    commit_frame();
+    irq_levels(2'b11, "both flags");
+    write_reg(ADDR_IRQ_STATUS, 32'h0);
+    expect_reg(ADDR_IRQ_STATUS, 32'h3, "write of 0");
+    write_reg(ADDR_IRQ_STATUS, 32'hFFFF_FFFD);
+    expect_reg(ADDR_IRQ_STATUS, 32'h2, "write of bit 0 alone");
+    irq_levels(2'b10, "commit flag alone");
+    write_reg(ADDR_IRQ_STATUS, 32'h0);
+    write_reg(ADDR_IRQ_STATUS, 32'h1);
+    expect_reg(ADDR_IRQ_STATUS, 32'h2, "writes of 0 and bit 0");
+    send_natural_frame(1, 8);
+    drain();
+    write_reg(ADDR_IRQ_STATUS, 32'hFFFF_FFFE);
+    expect_reg(ADDR_IRQ_STATUS, 32'h1, "write of bit 1 alone");
+    commit_frame();
+    write_reg(ADDR_IRQ_STATUS, 32'h3);
+    expect_reg(ADDR_IRQ_STATUS, 32'h0, "write of both bits");
+    write_reg(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
+    expect_reg(ADDR_IRQ_ENABLE, 32'h3, "enable write of all ones");
+    write_reg(ADDR_IRQ_ENABLE, 32'hFFFF_FFFC);
+    expect_reg(ADDR_IRQ_ENABLE, 32'h0, "enable write of the unused bits");
+  endtask
+
+  // The swap flag sets as the SOF pixel enters H0, seven edges after its
+  // acceptance. Idle cycles move that edge against pclk.
+  task automatic swap_irq_rises();
+    realtime sof_edge;
+    write_reg(ADDR_IRQ_ENABLE, 32'h1);
+    for (int trial = 0; trial < 6; trial++) begin
+      write_reg(ADDR_IRQ_STATUS, 32'h1);
+      repeat (4) @(negedge pclk);
+      idle_input(trial);
+      send_pixel(natural_pixel(), 1'b1, 1'b0);
+      sof_edge = $realtime - clk_high_ns;
+      for (int i = 1; i < 4; i++) send_pixel(natural_pixel(), 1'b0, i == 3);
+      stop_input();
+      irq_rise_check(sof_edge + 8 * clk_period, "swap");
+      drain();
+    end
+    write_reg(ADDR_IRQ_ENABLE, 32'h0);
+    $display("apb_irq rises checked: %0d", irq_rises_checked);
+  endtask
+
+  // A COMMIT refused while pending starts no token of its own.
+  task automatic refused_commit();
+    bit error;
+    write_reg(ADDR_IRQ_ENABLE, 32'h2);
+    write_reg(ADDR_IRQ_STATUS, 32'h3);
+    wait_commit_clear();
+    write_reg(ADDR_COMMIT, 32'h1);
+    write_reg_result(ADDR_COMMIT, 32'h1, error);
+    if (!error) fail("a COMMIT written while pending completed without PSLVERR");
+    expect_reg(ADDR_IRQ_STATUS, 32'h0, "refused COMMIT");
+    send_natural_frame(1, 8);
+    drain();
+    expect_reg(ADDR_IRQ_STATUS, 32'h3, "token of the accepted COMMIT");
+    write_reg(ADDR_IRQ_STATUS, 32'h3);
+    send_natural_frame(2, 8);
+    drain();
+    expect_reg(ADDR_COMMIT, 32'h0, "after the refused COMMIT");
+    expect_reg(ADDR_IRQ_STATUS, 32'h1, "frame after the refused COMMIT");
+    repeat (4) @(negedge pclk);
+    if (apb_irq !== 1'b0) fail("apb_irq high after the refused COMMIT");
+  endtask
+
+  // rst_n falls while the token pixel is in flight, cycles after its
+  // acceptance, with both flags and enables set. Reads after the reset must
+  // not be refused, so they go round the checked accesses.
+  task automatic commit_reset_trial(int cycles);
+    bit [31:0] value;
+    write_reg(ADDR_IRQ_ENABLE, 32'h3);
+    commit_frame();
+    expect_reg(ADDR_IRQ_STATUS, 32'h3, "before the reset");
+    write_reg(ADDR_COMMIT, 32'h1);
+    fork
+      send_natural_frame(2, 12);
+      begin
+        wait_sof_taken();
+        repeat (cycles - 1) @(negedge clk);
+        #(between_clocks($realtime) - $realtime);
+        assert_resets(0);
+        hold_and_release(0, 1'b0);
+      end
+    join
+    repeat (6) @(negedge pclk);
+    read_reg_raw(ADDR_IRQ_STATUS, value);
+    if (value != 0) fail($sformatf("IRQ_STATUS reads %08h after a reset with the token %0d cycles in", value, cycles));
+    read_reg_raw(ADDR_IRQ_ENABLE, value);
+    if (value != 0) fail($sformatf("IRQ_ENABLE reads %08h after a reset with the token %0d cycles in", value, cycles));
+    read_reg_raw(ADDR_COMMIT, value);
+    if (value != 0) fail($sformatf("COMMIT reads %08h after a reset with the token %0d cycles in", value, cycles));
+    write_reg(ADDR_IRQ_ENABLE, 32'h3);
+    repeat (8) @(negedge pclk);
+    if (apb_irq !== 1'b0) fail($sformatf("apb_irq high after a reset with the token %0d cycles in", cycles));
+    expect_reg(ADDR_IRQ_STATUS, 32'h0, "after the reset");
+    send_natural_frame(1, 8);
+    drain();
+    expect_reg(ADDR_IRQ_STATUS, 32'h1, "first frame after the reset");
+    write_reg(ADDR_IRQ_STATUS, 32'h3);
+    write_reg(ADDR_IRQ_ENABLE, 32'h0);
+  endtask
+
+  task automatic test_commit_irq();
+    expect_reg(ADDR_ID, 32'h5452_0003, "identity");
+    expect_reg(ADDR_IRQ_STATUS, 32'h0, "reset value");
+    expect_reg(ADDR_IRQ_ENABLE, 32'h0, "reset value");
+    configure(0, 1, 2);
+    send_natural_frame(2, 16);
+    drain();
+    expect_reg(ADDR_IRQ_STATUS, 32'h3, "first frame");
+    commit_flag_sweep();
+    irq_sources();
+    swap_irq_rises();
+    refused_commit();
+    for (int cycles = 2; cycles <= 14; cycles += 6) commit_reset_trial(cycles);
+    commit_set(0, 1, 2);
+    send_natural_frame(2, 16);
+    drain();
+  endtask
+
   // MAIN
   initial begin : main
     int period_ps;
@@ -2859,6 +3162,7 @@
         "lut_traffic":  test_lut_traffic();
         "gaps":         test_gaps();
         "window":       test_window();
+        "commit_irq":   test_commit_irq();
         default:        fail($sformatf("unknown test %s", test_name));
       endcase
     end
