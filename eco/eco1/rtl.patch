--- a/rtl/files.f
+++ b/rtl/files.f
@@ -9,6 +9,7 @@
 rtl/color_matrix.sv
 rtl/luma_weight.sv
 rtl/log2_shaper.sv
+rtl/histogram_window.sv
 rtl/histogram.sv
 rtl/lut_address.sv
 rtl/lut_banks.sv
--- a/rtl/frame_tags.sv
+++ b/rtl/frame_tags.sv
@@ -7,10 +7,13 @@
   input  logic        line_end,             // tlast
   input  logic        commit_launch,
   output logic [16:1] valid,
+  output logic        sof_stage6,
+  output logic        eol_stage6,
   output logic        sof_stage7,
   output logic        sof_stage16,
   output logic        eol_stage16,
   output logic        token_accept,
+  output logic        token_enter_stage6,
   output logic        token_enter_stage13,
   output logic        token_enter_stage15,
   output logic        token_left_stage16
@@ -36,6 +39,8 @@
     end
   end
 
+  assign sof_stage6  = sof[6];
+  assign eol_stage6  = eol[6];
   assign sof_stage7  = sof[7];
   assign sof_stage16 = sof[16];
   assign eol_stage16 = eol[16];
@@ -43,6 +48,7 @@
   // TOKEN POSITION
   // Pending clears at the edge after the token pixel leaves stage 16, so the
   // token is kept for one more place.
+  assign token_enter_stage6  = token[5];
   assign token_enter_stage13 = token[12];
   assign token_enter_stage15 = token[14];
   assign token_left_stage16  = token[17];
--- a/rtl/histogram.sv
+++ b/rtl/histogram.sv
@@ -4,6 +4,7 @@
   input  logic        reset_n,
   input  logic        scan_en,
   input  logic        pixel_valid,
+  input  logic        pixel_counted,        // valid and inside the window
   input  logic        pixel_sof,
   input  logic [7:0]  pixel_bin,
   input  logic        hist_read_request,
@@ -72,11 +73,13 @@
       bin_lookup[bank] = bin_valid[bank][idle_bank == bank[0] ? hist_read_bin : h0_bin];
 
   // H0
+  // A pixel outside the window enters H0 as a bubble. Only the swap above
+  // sees every pixel.
   logic h0_clk;
 
   clock_gate u_h0_gate (
     .clk       (clk),
-    .enable    (pixel_valid | ~reset_n),
+    .enable    (pixel_counted | ~reset_n),
     .scan_en   (scan_en),
     .gated_clk (h0_clk)
   );
@@ -85,7 +88,7 @@
     if (!reset_n)
       h0_valid <= 1'b0;
     else
-      h0_valid <= pixel_valid;
+      h0_valid <= pixel_counted;
 
   always_ff @(posedge h0_clk) begin
     h0_sof <= pixel_sof;
--- a/rtl/histogram_window.sv
+++ b/rtl/histogram_window.sv
@@ -0,0 +1,81 @@
+// Column, line and window test of the stage-6 pixel for the histogram.
+module histogram_window (
+  input  logic        clk,
+  input  logic        reset_n,
+  input  logic        scan_en,
+  input  logic        pixel_valid,          // stage 6
+  input  logic        pixel_sof,
+  input  logic        pixel_eol,
+  input  logic        token_enter_stage6,
+  input  logic [23:0] window_x_shadow,      // {last, first} column
+  input  logic [23:0] window_y_shadow,      // {last, first} line
+  output logic        in_window             // meets the pixel in stage 7
+);
+
+  localparam logic [11:0] POSITION_MAX = 12'hFFF;
+  localparam logic [23:0] WINDOW_RESET = {12'hFFF, 12'h000};
+
+  // POSITION
+  // The counters hold the position of the next pixel. An SOF pixel starts
+  // at column 0, line 0 whatever they hold.
+  logic        position_clk;
+  logic [11:0] next_column, next_line;
+  logic [11:0] column, line;
+
+  assign column = pixel_sof ? '0 : next_column;
+  assign line   = pixel_sof ? '0 : next_line;
+
+  clock_gate u_position_gate (
+    .clk       (clk),
+    .enable    (pixel_valid | ~reset_n),
+    .scan_en   (scan_en),
+    .gated_clk (position_clk)
+  );
+
+  always_ff @(posedge position_clk)
+    if (!reset_n) begin
+      next_column <= '0;
+      next_line   <= '0;
+    end else if (pixel_eol) begin
+      next_column <= '0;
+      next_line   <= line == POSITION_MAX ? line : line + 12'd1;
+    end else begin
+      next_column <= column == POSITION_MAX ? column : column + 12'd1;
+      next_line   <= line;
+    end
+
+  // ACTIVE WINDOW
+  // The copies load as the token pixel enters stage 6, so that pixel is
+  // already judged against the new window.
+  logic        active_clk;
+  logic [23:0] window_x, window_y;
+
+  clock_gate u_active_gate (
+    .clk       (clk),
+    .enable    (token_enter_stage6 | ~reset_n),
+    .scan_en   (scan_en),
+    .gated_clk (active_clk)
+  );
+
+  always_ff @(posedge active_clk)
+    if (!reset_n) begin
+      window_x <= WINDOW_RESET;
+      window_y <= WINDOW_RESET;
+    end else begin
+      window_x <= window_x_shadow;
+      window_y <= window_y_shadow;
+    end
+
+  // WINDOW TEST
+  logic inside_x, inside_y;
+
+  assign inside_x = column >= window_x[11:0] && column <= window_x[23:12];
+  assign inside_y = line >= window_y[11:0] && line <= window_y[23:12];
+
+  always_ff @(posedge clk)
+    if (!reset_n)
+      in_window <= 1'b0;
+    else
+      in_window <= inside_x && inside_y;
+
+endmodule
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -34,10 +34,13 @@
   input  logic                              hist_read_done,
   input  logic [31:0]                       hist_read_data,
   input  logic                              hist_swap,
-  input  logic                              hist_idle_bank
+  input  logic                              hist_idle_bank,
+  output logic [23:0]                       window_x_shadow,   // {last, first} column
+  output logic [23:0]                       window_y_shadow    // {last, first} line
 );
 
-  localparam logic [31:0] IDENTITY = 32'h5452_0001;
+  localparam logic [31:0] IDENTITY     = 32'h5452_0002;
+  localparam logic [23:0] WINDOW_RESET = {12'hFFF, 12'h000};
 
   localparam logic [11:0] WORD_ID          = 12'h000;
   localparam logic [11:0] WORD_COMMIT      = 12'h001;
@@ -50,6 +53,8 @@
   localparam logic [11:0] WORD_LUT_INDEX   = 12'h020;
   localparam logic [11:0] WORD_LUT_SDR     = 12'h021;
   localparam logic [11:0] WORD_LUT_HDR     = 12'h022;
+  localparam logic [11:0] WORD_WINDOW_X    = 12'h030;
+  localparam logic [11:0] WORD_WINDOW_Y    = 12'h031;
 
   // RESET FLAG
   always_ff @(posedge clk)
@@ -185,6 +190,7 @@
   logic        select_irq_status, select_irq_enable, select_route;
   logic        select_matrix, select_lut_index, select_lut_sdr, select_lut_hdr;
   logic        select_hist, select_curve;
+  logic        select_window_x, select_window_y;
   logic [3:0]  matrix_index;
   logic [2:0]  curve_index;
   logic [6:0]  knot_index;
@@ -206,6 +212,8 @@
   assign select_lut_index   = aligned && word == WORD_LUT_INDEX;
   assign select_lut_sdr     = aligned && word == WORD_LUT_SDR;
   assign select_lut_hdr     = aligned && word == WORD_LUT_HDR;
+  assign select_window_x    = aligned && word == WORD_WINDOW_X;
+  assign select_window_y    = aligned && word == WORD_WINDOW_Y;
   assign select_hist        = aligned && command_address[13:10] == 4'b0001;
   assign select_curve       = aligned && command_address[13:12] == 2'b01 && curve_index <= 3'd5
                               && 32'(knot_index) <= CURVE_SEGMENTS;
@@ -220,10 +228,11 @@
   assign mapped = select_id || select_commit || select_status || select_frame_count
                || select_irq_status || select_irq_enable || select_route || select_matrix
                || select_lut_index || select_lut_sdr || select_lut_hdr || select_hist
-               || select_curve;
+               || select_curve || select_window_x || select_window_y;
 
   assign read_only = select_id || select_status || select_frame_count || select_hist;
-  assign shadowed  = select_route || select_matrix || select_curve;
+  assign shadowed  = select_route || select_matrix || select_curve || select_window_x
+                  || select_window_y;
 
   assign index_out_of_range = command_wdata[3:0] > 4'd8 || command_wdata[7:4] > 4'd8
                            || command_wdata[11:8] > 4'd8;
@@ -307,6 +316,37 @@
         route_active <= route_shadow;
     end
 
+  // HISTOGRAM WINDOW
+  // Shadows only. The active copies sit with the histogram, which loads them
+  // with the token.
+  logic window_x_clk, window_y_clk;
+
+  clock_gate u_window_x_gate (
+    .clk       (clk),
+    .enable    ((write && select_window_x) | ~reset_n),
+    .scan_en   (scan_en),
+    .gated_clk (window_x_clk)
+  );
+
+  always_ff @(posedge window_x_clk)
+    if (!reset_n)
+      window_x_shadow <= WINDOW_RESET;
+    else
+      window_x_shadow <= {command_wdata[27:16], command_wdata[11:0]};
+
+  clock_gate u_window_y_gate (
+    .clk       (clk),
+    .enable    ((write && select_window_y) | ~reset_n),
+    .scan_en   (scan_en),
+    .gated_clk (window_y_clk)
+  );
+
+  always_ff @(posedge window_y_clk)
+    if (!reset_n)
+      window_y_shadow <= WINDOW_RESET;
+    else
+      window_y_shadow <= {command_wdata[27:16], command_wdata[11:0]};
+
   // MATRIX
   logic [8:0][10:0] matrix_shadow;
   logic             matrix_active_clk;
@@ -513,6 +553,8 @@
                     | ({32{select_lut_index}}   & 32'({lut_b, lut_g, lut_r}))
                     | ({32{select_lut_sdr}}     & 32'(lut_sdr))
                     | ({32{select_lut_hdr}}     & 32'(lut_hdr))
-                    | ({32{select_curve}}       & 32'(knot_read));
+                    | ({32{select_curve}}       & 32'(knot_read))
+                    | ({32{select_window_x}}    & {4'b0, window_x_shadow[23:12], 4'b0, window_x_shadow[11:0]})
+                    | ({32{select_window_y}}    & {4'b0, window_y_shadow[23:12], 4'b0, window_y_shadow[11:0]});
 
 endmodule
--- a/rtl/tone_engine.sv
+++ b/rtl/tone_engine.sv
@@ -75,6 +75,8 @@
   logic        core_in_reset, irq_request;
   logic        commit_launch;
   logic        token_accept, token_enter_stage13, token_enter_stage15, token_left_stage16;
+  logic        token_enter_stage6;
+  logic [23:0] window_x_shadow, window_y_shadow;
 
   logic [8:0][10:0]                   matrix_active;
   logic [1:0]                         route_active;
@@ -145,13 +147,15 @@
     .hist_read_done      (hist_read_done),
     .hist_read_data      (hist_read_data),
     .hist_swap           (hist_swap),
-    .hist_idle_bank      (hist_idle_bank)
+    .hist_idle_bank      (hist_idle_bank),
+    .window_x_shadow     (window_x_shadow),
+    .window_y_shadow     (window_y_shadow)
   );
 
   // STAGE FLAGS
   logic        accept;
   logic [16:1] stage_valid;
-  logic        sof_stage7, sof_stage16, eol_stage16;
+  logic        sof_stage6, eol_stage6, sof_stage7, sof_stage16, eol_stage16;
 
   // tready comes from the flop itself, so the scan bypass leaves no path
   // from rst_n straight to an output port.
@@ -166,10 +170,13 @@
     .line_end            (s_axis_pix_tlast),
     .commit_launch       (commit_launch),
     .valid               (stage_valid),
+    .sof_stage6          (sof_stage6),
+    .eol_stage6          (eol_stage6),
     .sof_stage7          (sof_stage7),
     .sof_stage16         (sof_stage16),
     .eol_stage16         (eol_stage16),
     .token_accept        (token_accept),
+    .token_enter_stage6  (token_enter_stage6),
     .token_enter_stage13 (token_enter_stage13),
     .token_enter_stage15 (token_enter_stage15),
     .token_left_stage16  (token_left_stage16)
@@ -236,11 +243,30 @@
   );
 
   // HISTOGRAM
+  logic in_window;
+  logic pixel_counted;
+
+  histogram_window u_histogram_window (
+    .clk                (clk),
+    .reset_n            (reset_n),
+    .scan_en            (scan_en),
+    .pixel_valid        (stage_valid[6]),
+    .pixel_sof          (sof_stage6),
+    .pixel_eol          (eol_stage6),
+    .token_enter_stage6 (token_enter_stage6),
+    .window_x_shadow    (window_x_shadow),
+    .window_y_shadow    (window_y_shadow),
+    .in_window          (in_window)
+  );
+
+  assign pixel_counted = stage_valid[7] & in_window;
+
   histogram u_histogram (
     .clk               (clk),
     .reset_n           (reset_n),
     .scan_en           (scan_en),
     .pixel_valid       (stage_valid[7]),
+    .pixel_counted     (pixel_counted),
     .pixel_sof         (sof_stage7),
     .pixel_bin         (luma_code[11:4]),
     .hist_read_request (hist_read_request),
