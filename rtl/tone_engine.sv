// Dual SDR and HDR tone rendition engine.
module tone_engine #(
  parameter int CURVE_SEGMENTS = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [47:0] s_axis_pix_tdata,
  input  logic        s_axis_pix_tvalid,
  output logic        s_axis_pix_tready,
  input  logic        s_axis_pix_tuser,
  input  logic        s_axis_pix_tlast,

  output logic [31:0] m_axis_out0_tdata,
  output logic        m_axis_out0_tvalid,
  output logic        m_axis_out0_tuser,
  output logic        m_axis_out0_tlast,

  output logic [31:0] m_axis_out1_tdata,
  output logic        m_axis_out1_tvalid,
  output logic        m_axis_out1_tuser,
  output logic        m_axis_out1_tlast,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [13:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  input  logic        scan_en,
  input  logic        test_mode,
  // The chains are stitched in layout, so scan_in has no load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // RESETS
  logic reset_n;
  logic reset_n_flop;
  logic preset_n;

  reset_sync u_core_reset (
    .clk          (clk),
    .reset_n_raw  (rst_n),
    .test_mode    (test_mode),
    .reset_n      (reset_n),
    .reset_n_flop (reset_n_flop)
  );

  // No port follows the APB reset, so its unbypassed flop has no load.
  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_apb_reset (
    .clk          (pclk),
    .reset_n_raw  (presetn),
    .test_mode    (test_mode),
    .reset_n      (preset_n),
    .reset_n_flop ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign scan_out = '0;

  // CONFIGURATION
  logic        access_request, access_write, access_acknowledge, access_error;
  logic [13:0] access_address;
  logic [31:0] access_wdata, access_rdata;
  logic        core_in_reset, irq_request;
  logic        commit_launch;
  logic        token_accept, token_enter_stage13, token_enter_stage15, token_left_stage16;

  logic [8:0][10:0]                   matrix_active;
  logic [1:0]                         route_active;
  logic [5:0][CURVE_SEGMENTS:0][9:0]  knots_active;

  logic        lut_write_enable;
  logic [2:0]  lut_write_bank;
  logic [6:0]  lut_write_address;
  logic [59:0] lut_write_data;

  logic        hist_read_request, hist_read_done, hist_swap, hist_idle_bank;
  logic [7:0]  hist_read_bin;
  logic [31:0] hist_read_data;

  apb_bridge u_apb_bridge (
    .pclk               (pclk),
    .preset_n           (preset_n),
    .scan_en            (scan_en),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .apb_irq            (apb_irq),
    .access_request     (access_request),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_acknowledge (access_acknowledge),
    .access_rdata       (access_rdata),
    .access_error       (access_error),
    .core_in_reset      (core_in_reset),
    .irq_request        (irq_request)
  );

  register_file #(
    .CURVE_SEGMENTS (CURVE_SEGMENTS)
  ) u_register_file (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .access_request      (access_request),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_wdata        (access_wdata),
    .access_acknowledge  (access_acknowledge),
    .access_rdata        (access_rdata),
    .access_error        (access_error),
    .core_in_reset       (core_in_reset),
    .irq_request         (irq_request),
    .commit_launch       (commit_launch),
    .token_accept        (token_accept),
    .token_enter_stage13 (token_enter_stage13),
    .token_enter_stage15 (token_enter_stage15),
    .token_left_stage16  (token_left_stage16),
    .matrix_active       (matrix_active),
    .route_active        (route_active),
    .knots_active        (knots_active),
    .lut_write_enable    (lut_write_enable),
    .lut_write_bank      (lut_write_bank),
    .lut_write_address   (lut_write_address),
    .lut_write_data      (lut_write_data),
    .hist_read_request   (hist_read_request),
    .hist_read_bin       (hist_read_bin),
    .hist_read_done      (hist_read_done),
    .hist_read_data      (hist_read_data),
    .hist_swap           (hist_swap),
    .hist_idle_bank      (hist_idle_bank)
  );

  // STAGE FLAGS
  logic        accept;
  logic [16:1] stage_valid;
  logic        sof_stage7, sof_stage16, eol_stage16;

  // tready comes from the flop itself, so the scan bypass leaves no path
  // from rst_n straight to an output port.
  assign s_axis_pix_tready = reset_n_flop;
  assign accept            = s_axis_pix_tvalid & s_axis_pix_tready;

  frame_tags u_frame_tags (
    .clk                 (clk),
    .reset_n             (reset_n),
    .accept              (accept),
    .first_pixel         (s_axis_pix_tuser),
    .line_end            (s_axis_pix_tlast),
    .commit_launch       (commit_launch),
    .valid               (stage_valid),
    .sof_stage7          (sof_stage7),
    .sof_stage16         (sof_stage16),
    .eol_stage16         (eol_stage16),
    .token_accept        (token_accept),
    .token_enter_stage13 (token_enter_stage13),
    .token_enter_stage15 (token_enter_stage15),
    .token_left_stage16  (token_left_stage16)
  );

  // MATRIX AND LUMINANCE
  logic [2:0][2:0][15:0] pixel;
  logic [2:0][15:0] linear;
  logic [15:0]      luma;

  pixel_input u_pixel_input (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .accept  (accept),
    .tdata   (s_axis_pix_tdata),
    .pixel   (pixel)
  );

  color_matrix u_color_matrix (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .valid   (stage_valid[3:1]),
    .pixel   (pixel),
    .matrix  (matrix_active),
    .channel (linear)
  );

  luma_weight u_luma_weight (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .valid   (stage_valid[4]),
    .channel (linear),
    .luma    (luma)
  );

  // SHAPERS
  logic [2:0][11:0] code;
  // The histogram bin is the top eight bits of the luminance code.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]      luma_code;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar color = 0; color < 3; color++) begin : g_shaper
    log2_shaper u_log2_shaper (
      .clk     (clk),
      .reset_n (reset_n),
      .scan_en (scan_en),
      .valid   (stage_valid[5:4]),
      .value   (linear[color]),
      .code    (code[color])
    );
  end

  log2_shaper u_luma_shaper (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .valid   (stage_valid[6:5]),
    .value   (luma),
    .code    (luma_code)
  );

  // HISTOGRAM
  histogram u_histogram (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .pixel_valid       (stage_valid[7]),
    .pixel_sof         (sof_stage7),
    .pixel_bin         (luma_code[11:4]),
    .hist_read_request (hist_read_request),
    .hist_read_bin     (hist_read_bin),
    .hist_read_done    (hist_read_done),
    .hist_read_data    (hist_read_data),
    .hist_swap         (hist_swap),
    .hist_idle_bank    (hist_idle_bank)
  );

  // LUT READ
  logic [7:0][6:0]  bank_address;
  logic [2:0]       parity, parity_stage9;
  logic [2:0]       axis_a, axis_a_stage9;
  logic [2:0]       axis_b, axis_b_stage9;
  logic [2:0][8:0]  fraction, fraction_stage9, fraction_stage10;
  logic [7:0][59:0] node_word;
  logic [3:0][59:0] corner;

  lut_address u_lut_address (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .valid        (stage_valid[6]),
    .code         (code),
    .bank_address (bank_address),
    .parity       (parity),
    .axis_a       (axis_a),
    .axis_b       (axis_b),
    .fraction     (fraction)
  );

  lut_banks u_lut_banks (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .valid             (stage_valid[8:7]),
    .bank_address      (bank_address),
    .parity            (parity),
    .axis_a            (axis_a),
    .axis_b            (axis_b),
    .fraction          (fraction),
    .lut_write_enable  (lut_write_enable),
    .lut_write_bank    (lut_write_bank),
    .lut_write_address (lut_write_address),
    .lut_write_data    (lut_write_data),
    .node_word         (node_word),
    .parity_stage9     (parity_stage9),
    .axis_a_stage9     (axis_a_stage9),
    .axis_b_stage9     (axis_b_stage9),
    .fraction_stage9   (fraction_stage9)
  );

  corner_crossbar u_corner_crossbar (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .valid            (stage_valid[9]),
    .node_word        (node_word),
    .parity           (parity_stage9),
    .axis_a           (axis_a_stage9),
    .axis_b           (axis_b_stage9),
    .fraction         (fraction_stage9),
    .corner           (corner),
    .fraction_stage10 (fraction_stage10)
  );

  // INTERPOLATION AND TONE CURVES
  // Rendition 0 is SDR (node bits [29:0], curves 0 to 2) and 1 is HDR (bits [59:30], curves 3 to 5).
  logic [1:0][2:0][9:0] interpolated;
  logic [1:0][2:0][9:0] rendered;

  for (genvar rendition = 0; rendition < 2; rendition++) begin : g_rendition
    logic [3:0][2:0][9:0] rendition_corner;

    for (genvar vertex = 0; vertex < 4; vertex++) begin : g_vertex
      assign rendition_corner[vertex] = corner[vertex][30*rendition +: 30];
    end

    tetra_interp u_tetra_interp (
      .clk      (clk),
      .reset_n  (reset_n),
      .scan_en  (scan_en),
      .valid    (stage_valid[12:10]),
      .corner   (rendition_corner),
      .fraction (fraction_stage10),
      .channel  (interpolated[rendition])
    );

    for (genvar color = 0; color < 3; color++) begin : g_curve
      tone_curve #(
        .CURVE_SEGMENTS (CURVE_SEGMENTS)
      ) u_tone_curve (
        .clk     (clk),
        .reset_n (reset_n),
        .scan_en (scan_en),
        .valid   (stage_valid[14:13]),
        .knots   (knots_active[3*rendition+color]),
        .value   (interpolated[rendition][color]),
        .result  (rendered[rendition][color])
      );
    end
  end

  // WRITER PORTS
  logic [2:0][9:0] port0_data, port1_data;

  output_crossbar u_output_crossbar (
    .clk     (clk),
    .reset_n (reset_n),
    .scan_en (scan_en),
    .valid   (stage_valid[15]),
    .route   (route_active),
    .sdr     (rendered[0]),
    .hdr     (rendered[1]),
    .port0   (port0_data),
    .port1   (port1_data)
  );

  assign m_axis_out0_tdata  = {2'b0, port0_data};
  assign m_axis_out0_tvalid = stage_valid[16];
  assign m_axis_out0_tuser  = sof_stage16;
  assign m_axis_out0_tlast  = eol_stage16;

  assign m_axis_out1_tdata  = {2'b0, port1_data};
  assign m_axis_out1_tvalid = stage_valid[16];
  assign m_axis_out1_tuser  = sof_stage16;
  assign m_axis_out1_tlast  = eol_stage16;

endmodule
