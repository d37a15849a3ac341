// APB slave side of the bridge into the core clock domain.
module apb_bridge (
  input  logic        pclk,
  input  logic        preset_n,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [13:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,
  output logic        access_request,
  output logic        access_write,
  output logic [13:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_acknowledge,
  input  logic [31:0] access_rdata,
  input  logic        access_error,
  input  logic        core_in_reset,
  input  logic        irq_request
);

  // SYNCHRONIZERS
  logic acknowledge_seen;
  logic core_reset_seen;

  sync_cell u_acknowledge_sync (
    .clk (pclk),
    .d   (access_acknowledge),
    .q   (acknowledge_seen)
  );

  sync_cell u_core_reset_sync (
    .clk (pclk),
    .d   (core_in_reset),
    .q   (core_reset_seen)
  );

  sync_cell u_irq_sync (
    .clk (pclk),
    .d   (irq_request),
    .q   (apb_irq)
  );

  // ACCESS CONTROL
  logic busy;        // held words belong to an access not yet completed
  logic start;
  logic complete;    // the core acknowledged the raised request
  logic refuse;

  assign start    = apb_psel && apb_penable && !busy && !apb_pready;
  assign complete = busy && access_request && acknowledge_seen;
  assign refuse   = core_reset_seen && (start || (busy && !complete));

  always_ff @(posedge pclk)
    if (!preset_n) begin
      busy           <= 1'b0;
      access_request <= 1'b0;
      apb_pready     <= 1'b0;
      apb_pslverr    <= 1'b0;
    end else begin
      apb_pready <= complete || refuse;

      if (refuse)
        apb_pslverr <= 1'b1;
      else if (complete)
        apb_pslverr <= access_error;

      if (complete || refuse)
        busy <= 1'b0;
      else if (start)
        busy <= 1'b1;

      // A new request waits until the acknowledge of the previous one has
      // fallen, so an old acknowledge never completes it.
      if (complete || refuse)
        access_request <= 1'b0;
      else if (busy && !acknowledge_seen)
        access_request <= 1'b1;
    end

  // HELD WORDS
  // No reset and no clock gate: an APB reset leaves the words unchanged in
  // case the core is copying them at that moment.
  always_ff @(posedge pclk)
    if (start) begin
      access_write   <= apb_pwrite;
      access_address <= apb_paddr;
      access_wdata   <= apb_pwdata;
    end

  // READ DATA
  logic read_data_clk;

  clock_gate u_read_data_gate (
    .clk       (pclk),
    .enable    (complete | refuse | ~preset_n),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk)
    if (!preset_n || refuse)
      apb_prdata <= '0;
    else
      apb_prdata <= access_rdata;

endmodule
