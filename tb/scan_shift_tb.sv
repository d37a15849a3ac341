module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_SHIFTS = 64;     // compared past the longest chain
  localparam int ERRORS_SHOWN = 4;      // for each chain
  localparam real PERIOD_NS = 5.0;

  // CLOCKS AND TEST CONTROLS
  // Both clocks run in phase at the shift period. The resets stay released
  // and test_mode bypasses their synchronizers.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) pclk = ~pclk;

  // DESIGN
  wire        apb_pready, apb_pslverr, apb_irq, pix_tready;
  wire [31:0] apb_prdata, out0_tdata, out1_tdata;
  wire        out0_tvalid, out0_tuser, out0_tlast;
  wire        out1_tvalid, out1_tuser, out1_tlast;

  tone_engine dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .pclk               (pclk),
    .presetn            (presetn),
    .s_axis_pix_tdata   (48'd0),
    .s_axis_pix_tvalid  (1'b0),
    .s_axis_pix_tready  (pix_tready),
    .s_axis_pix_tuser   (1'b0),
    .s_axis_pix_tlast   (1'b0),
    .m_axis_out0_tdata  (out0_tdata),
    .m_axis_out0_tvalid (out0_tvalid),
    .m_axis_out0_tuser  (out0_tuser),
    .m_axis_out0_tlast  (out0_tlast),
    .m_axis_out1_tdata  (out1_tdata),
    .m_axis_out1_tvalid (out1_tvalid),
    .m_axis_out1_tuser  (out1_tuser),
    .m_axis_out1_tlast  (out1_tlast),
    .apb_psel           (1'b0),
    .apb_penable        (1'b0),
    .apb_pwrite         (1'b0),
    .apb_paddr          (14'd0),
    .apb_pwdata         (32'd0),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .apb_irq            (apb_irq),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // CHAIN TABLE
  // One word a chain: the inversion from scan_in to scan_out in bit 31 and
  // the number of flops below it.
  logic [31:0] chain_table [CHAINS];
  int          length [CHAINS];
  logic        inverted [CHAINS];
  int          longest;

  initial begin
    string table_file;
    if (!$value$plusargs("chains=%s", table_file))
      $fatal(1, "no chain table given (+chains=FILE)");
    for (int chain = 0; chain < CHAINS; chain++)
      chain_table[chain] = 'x;
    $readmemh(table_file, chain_table);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain]) || chain_table[chain][30:0] == 0 ||
          chain_table[chain][30:0] > MAX_LENGTH)
        $fatal(1, "chain table %s has no valid entry for chain %0d", table_file, chain);
      length[chain] = chain_table[chain][30:0];
      inverted[chain] = chain_table[chain][31];
      if (length[chain] > longest)
        longest = length[chain];
    end
  end

  // SHIFT
  // A pseudo-random bit a chain enters on each falling edge, so that a chain
  // one flop short or long is seen. After n rising edges, scan_out of a chain
  // of L flops holds the bit that entered before edge n - L + 1.
  logic [15:0] history [MAX_LENGTH + EXTRA_SHIFTS];
  int          errors [CHAINS];
  int          compared [CHAINS];

  function automatic logic [15:0] next_pattern(logic [31:0] state);
    return state[31:16] ^ state[15:0];
  endfunction

  initial begin
    logic [31:0] lfsr;
    int shifts;
    int failed;

    lfsr = 32'h1d87_2b41;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      compared[chain] = 0;
    end
    #1;
    shifts = longest + EXTRA_SHIFTS;

    for (int shift = 0; shift < shifts; shift++) begin
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      history[shift] = next_pattern(lfsr);
      scan_in = history[shift];
      @(posedge clk);
      @(negedge clk);

      // CHECK
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift + 1 >= length[chain]) begin
          logic expected;
          expected = history[shift + 1 - length[chain]][chain] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < ERRORS_SHOWN)
              $display("chain %0d: shift %0d gave %b, expected %b", chain, shift + 1,
                       scan_out[chain], expected);
            errors[chain]++;
          end
        end
      end
    end

    // RESULT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %5d flops, %s, %0d bits compared, %0d wrong", chain, length[chain],
               inverted[chain] ? "inverted" : "not inverted", compared[chain], errors[chain]);
      if (errors[chain] != 0 || compared[chain] < EXTRA_SHIFTS)
        failed++;
    end
    if (failed != 0)
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    else
      $display("scan shift: all %0d chains passed", CHAINS);
    $finish;
  end

endmodule
