--- a/tb/tone_engine_tb.sv
+++ b/tb/tone_engine_tb.sv
@@ -105,6 +105,7 @@
   tone_regs     regs;
   tone_lut      lut;
   tone_hist     hist;
+  tone_position position;
   lut_change    lut_changes[$];
   commit_record commits[$];
   write_window  irq_clears[$];
@@ -146,6 +147,7 @@
   int      max_latency[2] = '{0, 0};
   realtime traffic_start = -1.0;
   realtime traffic_end = -1.0;
+  int      input_counted = 0;       // bit 0 may be left out, bit 1 may be counted
 
   // BENCH STATE
   int  errors = 0;
@@ -346,6 +348,7 @@
   function automatic void core_reset_model();
     regs.reset_core();
     hist.reset($realtime);
+    position.reset();
     commits.delete();
     irq_clears.delete();
     enable_changes.delete();
@@ -449,7 +452,8 @@
   // INPUT MONITOR
   task automatic sample_input();
     pixel_entry entry;
-    int bin, other_bin;
+    int bin, other_bin, column, line;
+    bit counted, other_counted;
     if (!checking || pix_tvalid !== 1'b1 || pix_tready !== 1'b1) return;
     entry = new();
     entry.accept_cycle = cycle;
@@ -486,9 +490,14 @@
     end
 
     // histogram, at the pixel's H0 edge
+    position.take(entry.sof, entry.eol, column, line);
+    counted = entry.params[0].window_contains(column, line);
+    other_counted = (entry.param_count == 2) ? entry.params[1].window_contains(column, line) : counted;
+    input_counted = (counted && other_counted) ? 2 : (counted || other_counted) ? 3 : 1;
     bin = pixel_bin(entry.params[0].matrix, entry.pixel);
     other_bin = (entry.param_count == 2) ? pixel_bin(entry.params[1].matrix, entry.pixel) : bin;
-    hist.add_pixel(entry.sof, bin, bin == other_bin, $realtime + 7 * clk_period);
+    hist.add_pixel(entry.sof, bin, bin == other_bin && counted == other_counted, $realtime + 7 * clk_period,
+                   counted || other_counted);
 
     out_queue0.push_back(entry);
     out_queue1.push_back(entry);
@@ -697,6 +706,7 @@
 
   wire [GATE_COUNT-1:0] gated_clock;
   int    gate_stage[GATE_COUNT];
+  int    gate_loop[GATE_COUNT] = '{default: -1};   // H0 to H3 as 0 to 3
   string gate_name[GATE_COUNT];
   int    gate_opened[GATE_COUNT];
   int    gate_closed[GATE_COUNT];
@@ -755,27 +765,45 @@
   `GATE_PROBE(47, 11, u_histogram.u_h3_gate)
 `undef GATE_PROBE
 
+  // histogram loop gates
+  initial begin
+    gate_loop[15] = 0;
+    gate_loop[25] = 1;
+    gate_loop[27] = 2;
+    gate_loop[H3_GATE] = 3;
+  end
+
   // EXPECTED GATE STATE
   // A stage's gate passes an edge exactly where a pixel enters the stage or
   // the core reset acts, which the reset synchronizer's flop shows on tready.
-  // H3 loads only from an H2 pixel that was not dropped at a swap, which
-  // happens to the pixel leaving H1 when SOF pixels enter H0 on two edges in
-  // a row.
+  // H0 to H3 take only the pixels that the window counts, and a pixel outside
+  // it passes them as a bubble. H3 loads only from an H2 pixel that was not
+  // dropped at a swap, which happens to the pixel leaving H1 when SOF pixels
+  // enter H0 on two edges in a row, counted or not.
   bit [16:1] stage_full = '0;           // a pixel was loaded at the last edge
   bit [16:1] stage_sof = '0;
+  bit [16:1] stage_counted = '0;
+  bit [16:1] stage_doubt = '0;          // the frame may take either window
   bit        h2_live = 1'b0;
+  bit        h2_doubt = 1'b0;
   bit [16:1] entering;
-  bit        entering_h3;
+  bit [3:0]  entering_loop;
+  bit [3:0]  loop_doubt;
   bit        gate_model_known = 1'b0;
   longint    gate_edges = 0;
+  longint    gate_doubts = 0;
 
   function automatic void check_gates();
     bit expected;
     gate_edges++;
     for (int g = 0; g < GATE_COUNT; g++) begin
-      expected = (g == H3_GATE) ? entering_h3 : entering[gate_stage[g]];
+      expected = (gate_loop[g] >= 0) ? entering_loop[gate_loop[g]] : entering[gate_stage[g]];
       if (gated_clock[g] === 1'b1) gate_opened[g]++;
       else gate_closed[g]++;
+      if (gate_loop[g] >= 0 && loop_doubt[gate_loop[g]]) begin
+        gate_doubts++;
+        continue;
+      end
       if (gated_clock[g] === 1'b1 && !expected)
         fail($sformatf("stage %0d clock gate %s passed an edge with the stage idle and no reset at cycle %0d",
                        gate_stage[g], gate_name[g], cycle));
@@ -789,16 +817,28 @@
   // is high exactly when its gate passed the edge.
   always @(posedge clk) begin
     bit reset_edge, take, dropped;
+    bit [9:7] loaded;
     reset_edge = pix_tready !== 1'b1;
     take = pix_tvalid === 1'b1 && pix_tready === 1'b1;
     dropped = stage_full[7] && stage_sof[7] && stage_full[8] && stage_sof[8];
+    loaded = stage_full[9:7] & stage_counted[9:7];
     entering = reset_edge ? '1 : {stage_full[15:1], take};
-    entering_h3 = reset_edge || h2_live;
-    h2_live = !reset_edge && stage_full[9] && !dropped;
+    entering_loop = reset_edge ? '1 : {h2_live, loaded};
+    loop_doubt = reset_edge ? '0 : {h2_doubt, stage_full[9:7] & stage_doubt[9:7]};
+    h2_live = !reset_edge && loaded[9] && !dropped;
+    h2_doubt = !reset_edge && stage_full[9] && stage_doubt[9];
     stage_full = reset_edge ? '0 : {stage_full[15:1], take};
     stage_sof = reset_edge ? '0 : {stage_sof[15:1], take && pix_tuser === 1'b1};
+    stage_counted = reset_edge ? '0 : {stage_counted[15:1], 1'b0};
+    stage_doubt = reset_edge ? '0 : {stage_doubt[15:1], 1'b0};
     if (reset_edge) gate_model_known = 1'b1;
     #(clk_high_ns / 2.0);
+
+    // the input monitor has judged the pixel taken at this edge by now
+    if (take) begin
+      stage_counted[1] = input_counted[1];
+      stage_doubt[1] = input_counted == 3;
+    end
     if (checking && gate_model_known) check_gates();
   end
 
@@ -811,8 +851,8 @@
         fail($sformatf("clock gate %s was open on %0d and closed on %0d edges", gate_name[g],
                        gate_opened[g], gate_closed[g]));
       end
-    $display("clock gates: %0d checked on %0d edges, %0d never seen both open and closed",
-             GATE_COUNT, gate_edges, never);
+    $display("clock gates: %0d checked on %0d edges, %0d never seen both open and closed, %0d loop gate edges left unjudged",
+             GATE_COUNT, gate_edges, never, gate_doubts);
   endfunction
 
   // BIN WRAP
@@ -1928,6 +1968,267 @@
     drain();
   endtask
 
+  // HISTOGRAM WINDOW
+  // The frame in the active bank, checked once the next SOF pixel has made
+  // its bank idle. A frame that is not checked has no label.
+  string window_label = "";
+  int    window_expected = 0;
+  bit    window_touched[BIN_COUNT];
+
+  function automatic bit [31:0] window_word(int first, int last);
+    return (last << 16) | first;
+  endfunction
+
+  function automatic bit [63:0] frame_description(int kind, int lines, int width, int bin_a,
+                                                  int bin_b = 0, int first_bin = -1,
+                                                  int last_bin = -1);
+    bit [63:0] word;
+    word = {4'(kind), 8'(lines), 12'(width), 8'(bin_a), 8'(bin_b), 24'b0};
+    if (first_bin >= 0) word[23:15] = {1'b1, 8'(first_bin)};
+    if (last_bin >= 0) word[14:6] = {1'b1, 8'(last_bin)};
+    return word;
+  endfunction
+
+  // Pixels of a frame that lie inside a window, from the frame's shape
+  // alone: lines of width pixels, the last one possibly shorter.
+  function automatic int inside_count(int pixel_count, int width, bit [31:0] window_x,
+                                      bit [31:0] window_y);
+    int column, line, count = 0;
+    for (int i = 0; i < pixel_count; i++) begin
+      column = (i % width > POSITION_MAX) ? POSITION_MAX : i % width;
+      line = (i / width > POSITION_MAX) ? POSITION_MAX : i / width;
+      if (column >= window_x[11:0] && column <= window_x[27:16] &&
+          line >= window_y[11:0] && line <= window_y[27:16]) count++;
+    end
+    return count;
+  endfunction
+
+  task automatic commit_window(bit [31:0] window_x, bit [31:0] window_y);
+    wait_commit_clear();
+    write_reg(ADDR_HIST_WINDOW_X, window_x);
+    write_reg(ADDR_HIST_WINDOW_Y, window_y);
+    write_reg(ADDR_COMMIT, 32'h1);
+  endtask
+
+  task automatic send_gapless(string label, ref bit [47:0] pixels[$], input int width);
+    send_frame(pixels, width);
+    if (!stats[frame_in].gapless || stats[frame_in].inputs != pixels.size())
+      fail($sformatf("frame %s was not taken gapless", label));
+  endtask
+
+  // Every bin that the frame's pixels fall in, counted or not, every bin
+  // that the model counted and every sixteenth bin.
+  task automatic check_window_frame();
+    hist_frame frame;
+    bit [31:0] value;
+    longint total = 0;
+    int reads = 0;
+    if (window_label == "") return;
+    frame = hist.frames[hist.frames.size() - 1];
+    if (!frame.known) fail($sformatf("frame %s has no known histogram", window_label));
+    foreach (frame.counts[b]) total += frame.counts[b];
+    if (total != window_expected)
+      fail($sformatf("the model counted %0d pixels of frame %s, its window holds %0d",
+                     total, window_label, window_expected));
+    repeat (HIST_WAIT) @(negedge clk);
+    for (int b = 0; b < BIN_COUNT; b++)
+      if (window_touched[b] || frame.counts[b] != 0 || b % 16 == 0) begin
+        read_reg(ADDR_HIST + 14'(4 * b), value, 1'b1);
+        reads++;
+      end
+    $display("frame %s: %0d pixels counted, %0d bins read", window_label, total, reads);
+    window_label = "";
+  endtask
+
+  function automatic void note_window_frame(string label, ref bit [47:0] pixels[$], input int width);
+    window_label = label;
+    window_expected = inside_count(pixels.size(), width, regs.active.window_x, regs.active.window_y);
+    foreach (window_touched[b]) window_touched[b] = 0;
+    foreach (pixels[i]) window_touched[pixel_bin(regs.active.matrix, pixels[i])] = 1;
+  endfunction
+
+  // A frame under the committed window. Its SOF pixel swaps the banks, sets
+  // the swap flag and advances the frame counter, in or out of the window.
+  task automatic window_frame(string label, ref bit [47:0] pixels[$], input int width);
+    bit [31:0] count_before, status_before, value;
+    read_reg(ADDR_FRAME_COUNT, count_before);
+    read_reg(ADDR_STATUS, status_before);
+    write_reg(ADDR_IRQ_STATUS, 32'h1);
+    read_check(ADDR_IRQ_STATUS);
+    send_gapless(label, pixels, width);
+    repeat (HIST_WAIT) @(negedge clk);
+    read_reg(ADDR_IRQ_STATUS, value);
+    if (value[0] !== 1'b1) fail($sformatf("frame %s did not set the swap flag", label));
+    read_reg(ADDR_FRAME_COUNT, value);
+    if (value[15:0] != count_before[15:0] + 16'd1)
+      fail($sformatf("FRAME_COUNT went from %0d to %0d over frame %s", count_before, value, label));
+    read_reg(ADDR_STATUS, value);
+    if (value[1] == status_before[1]) fail($sformatf("frame %s did not swap the banks", label));
+    check_window_frame();
+    note_window_frame(label, pixels, width);
+  endtask
+
+  task automatic window_case(string label, bit [31:0] window_x, bit [31:0] window_y,
+                             bit [63:0] description);
+    bit [47:0] pixels[$];
+    int width;
+    described_frame(description, pixels, width);
+    commit_window(window_x, window_y);
+    window_frame(label, pixels, width);
+  endtask
+
+  // A frame whose bank is not checked, to make the last one idle.
+  task automatic close_window_frame();
+    send_natural_frame(1, 16);
+    check_window_frame();
+  endtask
+
+  task automatic window_registers();
+    bit [31:0] value;
+    bit [31:0] patterns[4] = '{32'h0ABC_0123, 32'h0123_0ABC, 32'hFFFF_FFFF, 32'hF000_F000};
+    read_reg(ADDR_ID, value);
+    if (value != 32'h5452_0002) fail($sformatf("ID reads %08h", value));
+    for (int axis = 0; axis < 2; axis++) begin
+      bit [13:0] address = axis ? ADDR_HIST_WINDOW_Y : ADDR_HIST_WINDOW_X;
+      read_reg(address, value);
+      if (value != 32'h0FFF_0000) fail($sformatf("%04h reads %08h after reset", address, value));
+      foreach (patterns[i]) begin
+        write_reg(address, patterns[i]);
+        read_reg(address, value);
+        if (value != (patterns[i] & 32'h0FFF_0FFF))
+          fail($sformatf("%04h reads %08h after a write of %08h", address, value, patterns[i]));
+      end
+    end
+    write_reg(ADDR_HIST_WINDOW_X, WINDOW_RESET);
+    write_reg(ADDR_HIST_WINDOW_Y, WINDOW_RESET);
+    read_check(ADDR_HIST_WINDOW_X);
+    read_check(ADDR_HIST_WINDOW_Y);
+  endtask
+
+  // Frame A keeps column 0 to its last pixel, which is alone on its line.
+  // The COMMIT of a window from column 1 completes during A, and B follows
+  // A without a gap, so its SOF pixel at (0, 0) is the token pixel and must
+  // not be counted.
+  task automatic window_commit_between_frames();
+    bit [47:0] frame_a[$], frame_b[$];
+    int width, bin[4];
+    bit a_sent = 0, commit_late = 0;
+    longint a_last;
+    close_window_frame();
+    commit_window(window_word(0, 23), WINDOW_RESET);
+    described_frame(frame_description(0, 12, 24, 120, 0, 180), frame_a, width);
+    frame_a.push_back(pixel_in_bin(230));
+    described_frame(frame_description(0, 4, 24, 120, 0, 90), frame_b, width);
+    bin[0] = pixel_bin(identity, frame_a[1]);
+    bin[1] = pixel_bin(identity, frame_a[0]);
+    bin[2] = pixel_bin(identity, frame_a[frame_a.size() - 1]);
+    bin[3] = pixel_bin(identity, frame_b[0]);
+    for (int i = 0; i < 4; i++)
+      for (int j = 0; j < i; j++)
+        if (bin[i] == bin[j]) fail($sformatf("commit case pixels %0d and %0d share bin %0d", j, i, bin[i]));
+    fork
+      begin
+        send_gapless("A", frame_a, width);
+        a_last = stats[frame_in].last_accept;
+        a_sent = 1;
+        send_pixel(frame_b[0], 1'b1, 1'b0);
+        if (stats[frame_in].last_accept != a_last + 1) fail("frame B did not follow frame A at once");
+        for (int i = 1; i < frame_b.size(); i++)
+          send_pixel(frame_b[i], 1'b0, (i + 1) % width == 0);
+        stop_input();
+      end
+      begin
+        bit error;
+        repeat (24) @(negedge clk);
+        wait_commit_clear();
+        write_reg_result(ADDR_HIST_WINDOW_X, window_word(1, 23), error);
+        if (error) fail("the window write during frame A was refused");
+        write_reg_result(ADDR_COMMIT, 32'h1, error);
+        if (error) fail("the COMMIT during frame A was refused");
+        commit_late = a_sent;
+      end
+    join
+    if (commit_late) fail("the COMMIT completed after frame A had ended");
+
+    // A is idle now and B active
+    window_label = "A before the commit";
+    window_expected = frame_a.size();
+    foreach (window_touched[b]) window_touched[b] = 0;
+    foreach (frame_a[i]) window_touched[pixel_bin(identity, frame_a[i])] = 1;
+    window_touched[bin[3]] = 1;
+    check_window_frame();
+    note_window_frame("B after the commit", frame_b, width);
+    if (window_expected != 92) fail($sformatf("frame B holds %0d pixels of its window", window_expected));
+  endtask
+
+  // A window write while COMMIT is pending is refused, and the frame that
+  // takes the token is counted with the window written before COMMIT.
+  task automatic window_refused_write();
+    bit [47:0] pixels[$];
+    bit [31:0] value;
+    bit error;
+    int width;
+    described_frame(frame_description(1, 10, 32, 0), pixels, width);
+    commit_window(window_word(4, 20), window_word(2, 7));
+    write_reg_result(ADDR_HIST_WINDOW_X, window_word(0, 31), error);
+    if (!error) fail("a HIST_WINDOW_X write with commit pending completed without PSLVERR");
+    write_reg_result(ADDR_HIST_WINDOW_Y, window_word(0, 9), error);
+    if (!error) fail("a HIST_WINDOW_Y write with commit pending completed without PSLVERR");
+    read_reg(ADDR_HIST_WINDOW_X, value);
+    if (value != window_word(4, 20)) fail($sformatf("HIST_WINDOW_X reads %08h after a refused write", value));
+    read_reg(ADDR_HIST_WINDOW_Y, value);
+    if (value != window_word(2, 7)) fail($sformatf("HIST_WINDOW_Y reads %08h after a refused write", value));
+    window_frame("pending at a refused write", pixels, width);
+    if (window_expected != 17 * 6) fail($sformatf("the pending frame holds %0d pixels of its window", window_expected));
+  endtask
+
+  // Columns and lines stop at 4095. The pixels from position 4096 on fall in
+  // a bin of their own, which holds 104 where the count saturates and 4
+  // where it wraps.
+  task automatic window_saturation(bit lines_axis);
+    bit [47:0] pixels[$];
+    for (int i = 0; i < 4200; i++) pixels.push_back(pixel_in_bin(i < 4096 ? 150 : 210));
+    if (lines_axis) commit_window(WINDOW_RESET, window_word(100, 4095));
+    else commit_window(window_word(100, 4095), WINDOW_RESET);
+    window_frame(lines_axis ? "4,200 lines of one pixel" : "one line of 4,200 pixels", pixels,
+                 lines_axis ? 1 : 4200);
+    if (window_expected != 4100)
+      fail($sformatf("the saturation frame holds %0d pixels of its window", window_expected));
+  endtask
+
+  task automatic test_window();
+    window_registers();
+    configure(0, 0, 2);
+    send_natural_frame(2, 16);
+    drain();
+
+    // interior windows, the first with its unused bits set
+    window_case("interior gradient", window_word(5, 30) | 32'hF000_F000, window_word(3, 12) | 32'hA000_5000,
+                frame_description(1, 16, 40, 0));
+    window_case("one-pixel gaps", window_word(1, 11), window_word(1, 6), frame_description(0, 8, 12, 140));
+    window_case("two-pixel gaps", window_word(1, 10), window_word(0, 7), frame_description(2, 8, 12, 172));
+    window_case("three-pixel gaps", window_word(2, 10), window_word(2, 5), frame_description(0, 8, 12, 200));
+
+    // single pixel, inside and at the last pixel
+    window_case("single pixel", window_word(7, 7), window_word(3, 3), frame_description(1, 8, 24, 0));
+    window_case("last pixel", window_word(19, 19), window_word(5, 5), frame_description(0, 6, 20, 130, 0, 90, 240));
+
+    // empty on one axis, then on the other
+    window_case("empty in columns", window_word(6, 5), WINDOW_RESET, frame_description(0, 8, 24, 160));
+    window_case("empty in lines", WINDOW_RESET, window_word(3, 2), frame_description(0, 8, 24, 160));
+
+    // past the right and bottom edges
+    window_case("past both edges", window_word(10, 4095), window_word(2, 4095), frame_description(1, 6, 24, 0));
+    window_case("partly past both edges", window_word(20, 40), window_word(4, 9), frame_description(1, 6, 24, 0));
+
+    window_commit_between_frames();
+    window_refused_write();
+    window_saturation(1'b0);
+    window_saturation(1'b1);
+    close_window_frame();
+    drain();
+  endtask
+
   // RESETS
   task automatic assert_resets(int kind);
     if (kind != 1) set_rst_n(1'b0);
@@ -2509,6 +2810,7 @@
     regs = new(SEGMENTS);
     lut = new();
     hist = new();
+    position = new();
     $display("test %s seed %0d clk %0.3f ns pclk %0.3f ns", test_name, seed, clk_period, pclk_period);
 `ifdef WHITE_BOX
     // Negative run of the gate check: the last stage's gate never closes.
@@ -2556,6 +2858,7 @@
         "registers":    test_registers();
         "lut_traffic":  test_lut_traffic();
         "gaps":         test_gaps();
+        "window":       test_window();
         default:        fail($sformatf("unknown test %s", test_name));
       endcase
     end
