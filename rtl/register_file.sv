// Configuration registers and the core side of the APB bridge.
module register_file #(
  parameter int CURVE_SEGMENTS = 64
) (
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              scan_en,
  input  logic                              access_request,
  input  logic                              access_write,
  input  logic [13:0]                       access_address,
  // Bits [31:30] of the write data belong to no register.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                       access_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                              access_acknowledge,
  output logic [31:0]                       access_rdata,
  output logic                              access_error,
  output logic                              core_in_reset,
  output logic                              irq_request,
  output logic                              commit_launch,
  input  logic                              token_accept,
  input  logic                              token_enter_stage13,
  input  logic                              token_enter_stage15,
  input  logic                              token_left_stage16,
  output logic [8:0][10:0]                  matrix_active,
  output logic [1:0]                        route_active,
  output logic [5:0][CURVE_SEGMENTS:0][9:0] knots_active,
  output logic                              lut_write_enable,
  output logic [2:0]                        lut_write_bank,
  output logic [6:0]                        lut_write_address,
  output logic [59:0]                       lut_write_data,
  output logic                              hist_read_request,
  output logic [7:0]                        hist_read_bin,
  input  logic                              hist_read_done,
  input  logic [31:0]                       hist_read_data,
  input  logic                              hist_swap,
  input  logic                              hist_idle_bank
);

  localparam logic [31:0] IDENTITY = 32'h5452_0001;

  localparam logic [11:0] WORD_ID          = 12'h000;
  localparam logic [11:0] WORD_COMMIT      = 12'h001;
  localparam logic [11:0] WORD_STATUS      = 12'h002;
  localparam logic [11:0] WORD_FRAME_COUNT = 12'h003;
  localparam logic [11:0] WORD_IRQ_STATUS  = 12'h004;
  localparam logic [11:0] WORD_IRQ_ENABLE  = 12'h005;
  localparam logic [11:0] WORD_ROUTE       = 12'h006;
  localparam logic [11:0] WORD_MATRIX0     = 12'h008;
  localparam logic [11:0] WORD_LUT_INDEX   = 12'h020;
  localparam logic [11:0] WORD_LUT_SDR     = 12'h021;
  localparam logic [11:0] WORD_LUT_HDR     = 12'h022;

  // RESET FLAG
  always_ff @(posedge clk)
    core_in_reset <= !reset_n;

  // HANDSHAKE
  typedef enum logic [1:0] {
    IDLE,
    PERFORM,
    HIST_WAIT,
    ACKNOWLEDGE
  } access_state_t;

  access_state_t state;
  logic          request_seen;
  logic          dropped;       // the request fell during a histogram read
  logic          copy;
  logic          perform;
  logic          respond;
  logic          hist_read;
  logic          error;
  logic [31:0]   read_value;

  sync_cell u_request_sync (
    .clk (clk),
    .d   (access_request),
    .q   (request_seen)
  );

  // A register access is performed in the cycle after the copy. A histogram
  // read always runs to its end, so no late done pulse can meet a later read,
  // and is dropped there if the request fell at any time meanwhile. A request
  // raised again by then belongs to a new access, which starts from IDLE.
  assign copy    = state == IDLE && request_seen;
  assign perform = state == PERFORM && request_seen;
  assign respond = (perform && !hist_read)
                || (state == HIST_WAIT && hist_read_done && request_seen && !dropped);

  always_ff @(posedge clk)
    if (!reset_n) begin
      state              <= IDLE;
      access_acknowledge <= 1'b0;
      hist_read_request  <= 1'b0;
      dropped            <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (request_seen)
            state <= PERFORM;
        PERFORM:
          if (!request_seen)
            state <= IDLE;
          else if (hist_read) begin
            state             <= HIST_WAIT;
            hist_read_request <= 1'b1;
          end else begin
            state              <= ACKNOWLEDGE;
            access_acknowledge <= 1'b1;
          end
        HIST_WAIT:
          if (hist_read_done) begin
            hist_read_request <= 1'b0;
            dropped           <= 1'b0;
            if (request_seen && !dropped) begin
              state              <= ACKNOWLEDGE;
              access_acknowledge <= 1'b1;
            end else
              state <= IDLE;
          end else if (!request_seen)
            dropped <= 1'b1;
        ACKNOWLEDGE:
          if (!request_seen) begin
            state              <= IDLE;
            access_acknowledge <= 1'b0;
          end
      endcase
    end

  // Copy of the held words
  logic        command_clk;
  logic        command_write;
  logic [13:0] command_address;
  logic [29:0] command_wdata;

  clock_gate u_command_gate (
    .clk       (clk),
    .enable    (copy | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk)
    if (!reset_n) begin
      command_write   <= 1'b0;
      command_address <= '0;
      command_wdata   <= '0;
    end else begin
      command_write   <= access_write;
      command_address <= access_address;
      command_wdata   <= access_wdata[29:0];
    end

  // Response
  logic response_clk;

  clock_gate u_response_gate (
    .clk       (clk),
    .enable    (respond | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  // The response holds through a core reset. The APB side may still complete
  // the access with an acknowledge it saw before the reset, and the data and
  // error must stay with that acknowledge.
  always_ff @(posedge response_clk)
    if (reset_n) begin
      if (state == HIST_WAIT) begin
        access_rdata <= hist_read_data;
        access_error <= 1'b0;
      end else begin
        access_rdata <= error ? '0 : read_value;
        access_error <= error;
      end
    end

  assign hist_read_bin = command_address[9:2];

  // ADDRESS DECODE
  logic [11:0] word;
  logic        aligned;
  logic        select_id, select_commit, select_status, select_frame_count;
  logic        select_irq_status, select_irq_enable, select_route;
  logic        select_matrix, select_lut_index, select_lut_sdr, select_lut_hdr;
  logic        select_hist, select_curve;
  logic [3:0]  matrix_index;
  logic [2:0]  curve_index;
  logic [6:0]  knot_index;

  assign word         = command_address[13:2];
  assign aligned      = command_address[1:0] == 2'b00;
  assign matrix_index = {word[4], word[2:0]};  // words 8 to 16
  assign curve_index  = command_address[11:9];
  assign knot_index   = command_address[8:2];

  assign select_id          = aligned && word == WORD_ID;
  assign select_commit      = aligned && word == WORD_COMMIT;
  assign select_status      = aligned && word == WORD_STATUS;
  assign select_frame_count = aligned && word == WORD_FRAME_COUNT;
  assign select_irq_status  = aligned && word == WORD_IRQ_STATUS;
  assign select_irq_enable  = aligned && word == WORD_IRQ_ENABLE;
  assign select_route       = aligned && word == WORD_ROUTE;
  assign select_matrix      = aligned && word >= WORD_MATRIX0 && word <= WORD_MATRIX0 + 12'd8;
  assign select_lut_index   = aligned && word == WORD_LUT_INDEX;
  assign select_lut_sdr     = aligned && word == WORD_LUT_SDR;
  assign select_lut_hdr     = aligned && word == WORD_LUT_HDR;
  assign select_hist        = aligned && command_address[13:10] == 4'b0001;
  assign select_curve       = aligned && command_address[13:12] == 2'b01 && curve_index <= 3'd5
                              && 32'(knot_index) <= CURVE_SEGMENTS;

  // ERRORS
  logic pending;
  logic mapped;
  logic read_only;
  logic shadowed;
  logic index_out_of_range;

  assign mapped = select_id || select_commit || select_status || select_frame_count
               || select_irq_status || select_irq_enable || select_route || select_matrix
               || select_lut_index || select_lut_sdr || select_lut_hdr || select_hist
               || select_curve;

  assign read_only = select_id || select_status || select_frame_count || select_hist;
  assign shadowed  = select_route || select_matrix || select_curve;

  assign index_out_of_range = command_wdata[3:0] > 4'd8 || command_wdata[7:4] > 4'd8
                           || command_wdata[11:8] > 4'd8;

  assign error = !mapped
              || (command_write && read_only)
              || (command_write && pending && (shadowed || select_commit))
              || (command_write && select_lut_index && index_out_of_range);

  assign hist_read = select_hist && !command_write;

  // Write strobe
  logic write;

  assign write = perform && command_write && !error;

  // COMMIT
  logic launched;

  assign commit_launch = pending && !launched;

  always_ff @(posedge clk)
    if (!reset_n) begin
      pending  <= 1'b0;
      launched <= 1'b0;
    end else if (token_left_stage16) begin
      pending  <= 1'b0;
      launched <= 1'b0;
    end else begin
      if (write && select_commit && command_wdata[0])
        pending <= 1'b1;
      if (token_accept)
        launched <= 1'b1;
    end

  // FRAME COUNTER AND INTERRUPT
  logic        frame_clk;
  logic [15:0] frame_count;
  logic        irq_flag;
  logic        irq_enable;

  clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (hist_swap | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk)
    if (!reset_n)
      frame_count <= '0;
    else
      frame_count <= frame_count + 16'd1;

  always_ff @(posedge clk)
    if (!reset_n) begin
      irq_flag    <= 1'b0;
      irq_enable  <= 1'b0;
      irq_request <= 1'b0;
    end else begin
      if (hist_swap)
        irq_flag <= 1'b1;
      else if (write && select_irq_status && command_wdata[0])
        irq_flag <= 1'b0;
      if (write && select_irq_enable)
        irq_enable <= command_wdata[0];
      irq_request <= irq_flag && irq_enable;
    end

  // ROUTE
  logic [1:0] route_shadow;

  always_ff @(posedge clk)
    if (!reset_n) begin
      route_shadow <= 2'b10;
      route_active <= 2'b10;
    end else begin
      if (write && select_route)
        route_shadow <= command_wdata[1:0];
      if (token_enter_stage15)
        route_active <= route_shadow;
    end

  // MATRIX
  logic [8:0][10:0] matrix_shadow;
  logic             matrix_active_clk;

  for (genvar coefficient = 0; coefficient < 9; coefficient++) begin : g_matrix
    localparam logic [10:0] RESET_VALUE = coefficient % 4 == 0 ? 11'd256 : 11'd0;

    logic        shadow_clk;
    logic [10:0] shadow;

    clock_gate u_shadow_gate (
      .clk       (clk),
      .enable    ((write && select_matrix && matrix_index == 4'(coefficient)) | ~reset_n),
      .scan_en   (scan_en),
      .gated_clk (shadow_clk)
    );

    always_ff @(posedge shadow_clk)
      if (!reset_n)
        shadow <= RESET_VALUE;
      else
        shadow <= command_wdata[10:0];

    assign matrix_shadow[coefficient] = shadow;
  end

  clock_gate u_matrix_active_gate (
    .clk       (clk),
    .enable    (token_accept | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (matrix_active_clk)
  );

  always_ff @(posedge matrix_active_clk)
    for (int coefficient = 0; coefficient < 9; coefficient++)
      if (!reset_n)
        matrix_active[coefficient] <= coefficient % 4 == 0 ? 11'd256 : 11'd0;
      else
        matrix_active[coefficient] <= matrix_shadow[coefficient];

  // CURVE KNOTS
  // One gate a knot for the shadows and one a curve for the active copies.
  // The knots have no reset, and the active copies take their shadows in reset.
  logic [5:0][CURVE_SEGMENTS:0][9:0] knot_shadow;

  for (genvar curve = 0; curve < 6; curve++) begin : g_curve
    logic                         active_clk;
    logic [CURVE_SEGMENTS:0][9:0] active;

    for (genvar knot = 0; knot <= CURVE_SEGMENTS; knot++) begin : g_knot
      logic       shadow_clk;
      logic [9:0] shadow;

      clock_gate u_shadow_gate (
        .clk       (clk),
        .enable    ((write && select_curve && curve_index == 3'(curve) && knot_index == 7'(knot))
                    | ~reset_n),
        .scan_en   (scan_en),
        .gated_clk (shadow_clk)
      );

      // The gate is open in reset, so the shadow is held there by feedback.
      always_ff @(posedge shadow_clk)
        if (reset_n)
          shadow <= command_wdata[9:0];

      assign knot_shadow[curve][knot] = shadow;
    end

    clock_gate u_active_gate (
      .clk       (clk),
      .enable    (token_enter_stage13 | ~reset_n),
      .scan_en   (scan_en),
      .gated_clk (active_clk)
    );

    always_ff @(posedge active_clk)
      active <= knot_shadow[curve];

    assign knots_active[curve] = active;
  end

  // LUT NODE WRITE
  // A LUT_HDR write loads the staging register, the bank and address of the
  // node, and advances the index at the same edge. The macro write follows in
  // the next cycle, from registers only, because the LUT banks are far away.
  logic        write_lut_index, write_lut_hdr;
  logic        lut_index_clk, lut_sdr_clk, lut_hdr_clk;
  logic [3:0]  lut_r, lut_g, lut_b;
  logic [3:0]  next_r, next_g, next_b;
  logic [29:0] lut_sdr, lut_hdr;

  assign write_lut_index = write && select_lut_index;
  assign write_lut_hdr   = write && select_lut_hdr;

  always_ff @(posedge clk)
    if (!reset_n)
      lut_write_enable <= 1'b0;
    else
      lut_write_enable <= write_lut_hdr;

  always_comb begin
    next_r = lut_r;
    next_g = lut_g;
    next_b = lut_b + 4'd1;
    if (lut_b == 4'd8) begin
      next_b = '0;
      next_g = lut_g + 4'd1;
      if (lut_g == 4'd8) begin
        next_g = '0;
        next_r = lut_r == 4'd8 ? 4'd0 : lut_r + 4'd1;
      end
    end
  end

  clock_gate u_lut_index_gate (
    .clk       (clk),
    .enable    (write_lut_index | write_lut_hdr | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (lut_index_clk)
  );

  always_ff @(posedge lut_index_clk)
    if (!reset_n)
      {lut_b, lut_g, lut_r} <= '0;
    else if (write_lut_index)
      {lut_b, lut_g, lut_r} <= command_wdata[11:0];
    else
      {lut_b, lut_g, lut_r} <= {next_b, next_g, next_r};

  clock_gate u_lut_sdr_gate (
    .clk       (clk),
    .enable    ((write && select_lut_sdr) | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (lut_sdr_clk)
  );

  always_ff @(posedge lut_sdr_clk)
    if (!reset_n)
      lut_sdr <= '0;
    else
      lut_sdr <= command_wdata;

  clock_gate u_lut_hdr_gate (
    .clk       (clk),
    .enable    (write_lut_hdr | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (lut_hdr_clk)
  );

  always_ff @(posedge lut_hdr_clk)
    if (!reset_n) begin
      lut_hdr           <= '0;
      lut_write_bank    <= '0;
      lut_write_address <= '0;
    end else begin
      lut_hdr           <= command_wdata;
      lut_write_bank    <= {lut_r[0], lut_g[0], lut_b[0]};
      lut_write_address <= 7'd25 * {4'b0, lut_r[3:1]} + 7'd5 * {4'b0, lut_g[3:1]} + {4'b0, lut_b[3:1]};
    end

  assign lut_write_data = {lut_hdr, lut_sdr};

  // READ MUX
  // The selects are exclusive, so the read value is an AND-OR of them rather
  // than a priority chain. Knot and coefficient reads index on address bits
  // alone, so their trees run beside the decode.
  localparam int KNOT_BITS = $clog2(CURVE_SEGMENTS);

  logic [7:0][9:0]   curve_read;
  logic [9:0]        knot_read;
  logic [15:0][10:0] matrix_table;
  logic [10:0]       matrix_read;

  for (genvar curve = 0; curve < 8; curve++) begin : g_curve_read
    if (curve < 6) begin : g_knot_tree
      assign curve_read[curve] = knot_index[KNOT_BITS] ? knot_shadow[curve][CURVE_SEGMENTS]
                                                       : knot_shadow[curve][knot_index[KNOT_BITS-1:0]];
    end else begin : g_no_curve
      assign curve_read[curve] = '0;
    end
  end

  assign knot_read = curve_read[curve_index];

  for (genvar coefficient = 0; coefficient < 16; coefficient++) begin : g_matrix_read
    if (coefficient < 9) begin : g_coefficient
      assign matrix_table[coefficient] = matrix_shadow[coefficient];
    end else begin : g_no_coefficient
      assign matrix_table[coefficient] = '0;
    end
  end

  assign matrix_read = matrix_table[matrix_index];

  assign read_value = ({32{select_id}}          & IDENTITY)
                    | ({32{select_commit}}      & 32'(pending))
                    | ({32{select_status}}      & 32'({hist_idle_bank, pending}))
                    | ({32{select_frame_count}} & 32'(frame_count))
                    | ({32{select_irq_status}}  & 32'(irq_flag))
                    | ({32{select_irq_enable}}  & 32'(irq_enable))
                    | ({32{select_route}}       & 32'(route_shadow))
                    | ({32{select_matrix}}      & 32'(matrix_read))
                    | ({32{select_lut_index}}   & 32'({lut_b, lut_g, lut_r}))
                    | ({32{select_lut_sdr}}     & 32'(lut_sdr))
                    | ({32{select_lut_hdr}}     & 32'(lut_hdr))
                    | ({32{select_curve}}       & 32'(knot_read));

endmodule
