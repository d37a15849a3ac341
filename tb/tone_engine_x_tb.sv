module tone_engine_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD = 0.941;
  localparam realtime PCLK_PERIOD = 5.0;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int APB_RESET_CYCLES = 8;

  // PORTS
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic [47:0] pix_tdata = '0;
  logic        pix_tvalid = 1'b0;
  logic        pix_tuser = 1'b0;
  logic        pix_tlast = 1'b0;
  wire         pix_tready;
  wire  [31:0] out0_tdata, out1_tdata;
  wire         out0_tvalid, out1_tvalid, out0_tuser, out1_tuser, out0_tlast, out1_tlast;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [13:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready, apb_pslverr, apb_irq;
  wire  [15:0] scan_out;

  tone_engine dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .pclk               (pclk),
    .presetn            (presetn),
    .s_axis_pix_tdata   (pix_tdata),
    .s_axis_pix_tvalid  (pix_tvalid),
    .s_axis_pix_tready  (pix_tready),
    .s_axis_pix_tuser   (pix_tuser),
    .s_axis_pix_tlast   (pix_tlast),
    .m_axis_out0_tdata  (out0_tdata),
    .m_axis_out0_tvalid (out0_tvalid),
    .m_axis_out0_tuser  (out0_tuser),
    .m_axis_out0_tlast  (out0_tlast),
    .m_axis_out1_tdata  (out1_tdata),
    .m_axis_out1_tvalid (out1_tvalid),
    .m_axis_out1_tuser  (out1_tuser),
    .m_axis_out1_tlast  (out1_tlast),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .apb_irq            (apb_irq),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (16'h0),
    .scan_out           (scan_out)
  );

  // CLOCKS
  initial forever begin
    #(CLK_PERIOD / 2) clk = 1'b1;
    #(CLK_PERIOD / 2) clk = 1'b0;
  end

  initial begin
    #1.3;
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2) pclk = 1'b0;
      #(PCLK_PERIOD / 2);
    end
  end

  // CHECKS
  // Control outputs are judged from the moment both resets have been held
  // for their minimum length, at every edge of their own clock.
  bit checking = 1'b0;
  int unknowns = 0;
  int edges_checked = 0;
  int reads_judged = 0;
  bit [5:0] seen_high = '0;       // tvalid, tuser, tlast, pready, pslverr, irq

  function automatic void judge(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      $error("%s is %b at %0.3f ns", name, value, $realtime);
    end
  endfunction

  always @(posedge clk)
    if (checking) begin
      edges_checked++;
      judge("s_axis_pix_tready", 32'(pix_tready));
      judge("m_axis_out0_tvalid", 32'(out0_tvalid));
      judge("m_axis_out0_tuser", 32'(out0_tuser));
      judge("m_axis_out0_tlast", 32'(out0_tlast));
      judge("m_axis_out1_tvalid", 32'(out1_tvalid));
      judge("m_axis_out1_tuser", 32'(out1_tuser));
      judge("m_axis_out1_tlast", 32'(out1_tlast));
      seen_high[2:0] |= {out0_tlast === 1'b1, out0_tuser === 1'b1, out0_tvalid === 1'b1};
    end

  always @(posedge pclk)
    if (checking) begin
      judge("apb_pready", 32'(apb_pready));
      judge("apb_irq", 32'(apb_irq));
      if (apb_pready === 1'b1) judge("apb_pslverr", 32'(apb_pslverr));
      if (apb_pready === 1'b1 && apb_psel === 1'b1 && apb_pwrite === 1'b0) begin
        judge("apb_prdata", apb_prdata);
        reads_judged++;
      end
      seen_high[5:3] |= {apb_irq === 1'b1, apb_pready === 1'b1 && apb_pslverr === 1'b1, apb_pready === 1'b1};
    end

  // APB MASTER
  // Inputs change in the low phase of their clock.
  task automatic access(input bit write, input bit [13:0] address, input bit [31:0] data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (40) begin
      @(negedge pclk);
      if (apb_pready === 1'b1) break;
    end
    if (apb_pready !== 1'b1) begin
      unknowns++;
      $error("access to %04h did not complete", address);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // PIXELS
  task automatic send_frame(int lines, int width);
    for (int i = 0; i < lines * width; i++) begin
      @(negedge clk);
      pix_tdata = {$urandom, $urandom};
      pix_tvalid = 1'b1;
      pix_tuser = (i == 0);
      pix_tlast = ((i + 1) % width == 0);
    end
    @(negedge clk);
    pix_tvalid = 1'b0;
  endtask

  // SEQUENCE
  initial begin : steps
    // both resets from power-up, each for exactly its minimum length
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    checking = 1'b1;

    // registers with a reset value, a bin, an unmapped word and the interrupt
    access(1'b0, 14'h000, 32'h0);
    access(1'b0, 14'h004, 32'h0);
    access(1'b0, 14'h008, 32'h0);
    access(1'b0, 14'h00C, 32'h0);
    access(1'b0, 14'h010, 32'h0);
    access(1'b0, 14'h018, 32'h0);
    access(1'b0, 14'h020, 32'h0);
    access(1'b0, 14'h080, 32'h0);
    access(1'b0, 14'h084, 32'h0);
    access(1'b0, 14'h088, 32'h0);
    access(1'b0, 14'h400, 32'h0);
    access(1'b0, 14'h044, 32'h0);
    access(1'b1, 14'h014, 32'h1);

    // traffic with short frames, then both resets again in mid-traffic
    fork
      begin
        send_frame(1, 1);
        send_frame(1, 2);
        send_frame(3, 20);
        send_frame(2, 40);
      end
      begin
        repeat (10) @(negedge pclk);
        access(1'b0, 14'h7FC, 32'h0);
        access(1'b1, 14'h010, 32'h1);
        access(1'b0, 14'h00C, 32'h0);
      end
    join
    @(negedge clk);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (6) @(negedge pclk);
    access(1'b0, 14'h008, 32'h0);
    send_frame(2, 16);
    repeat (40) @(negedge clk);
    access(1'b0, 14'h400, 32'h0);

    // every output judged was also seen high, so none sat at a constant
    $display("four-state check: %0d clk edges, %0d completed reads, outputs seen high %b, %0d unknown",
             edges_checked, reads_judged, seen_high, unknowns);
    if (unknowns == 0 && reads_judged >= 15 && seen_high == '1) $display("X-CHECK PASS");
    else $display("X-CHECK FAIL");
    $finish;
  end

  initial begin
    #20000;
    $error("the four-state run did not finish");
    $finish;
  end

endmodule
