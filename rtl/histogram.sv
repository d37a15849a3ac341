// Luminance histogram in two alternating macro banks.
module histogram (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        pixel_valid,
  input  logic        pixel_sof,
  input  logic [7:0]  pixel_bin,
  input  logic        hist_read_request,
  input  logic [7:0]  hist_read_bin,
  output logic        hist_read_done,
  output logic [31:0] hist_read_data,
  output logic        hist_swap,
  output logic        hist_idle_bank
);

  logic               swap;
  logic               idle_bank;           // the active bank is the other one
  logic [1:0][255:0]  bin_valid;           // [bank][bin]

  logic               h0_valid, h1_valid, h2_valid;
  logic               h0_sof;
  logic [7:0]         h0_bin, h1_bin, h2_bin;
  logic               h1_bank, h2_bank;
  logic               h1_take_h2, h1_take_h3;
  logic [1:0][1:0]    h1_take_read;        // [bank][half]
  logic [31:0]        h2_count, h3_count;

  logic [1:0]         read_enable;
  logic [1:0][6:0]    read_address;
  logic [1:0][63:0]   read_data;
  logic [1:0]         write_enable;
  logic [63:0]        write_word;
  logic [63:0]        write_mask;

  logic               read_issue;
  logic               read_capture;
  logic               read_bank;
  logic               read_odd;
  logic               read_bin_valid;

  // BANK SWAP
  // An SOF pixel entering H0 starts a frame in the idle bank, which becomes
  // the active one. Pixels in H0 are always tagged with the active bank.
  assign swap           = pixel_valid & pixel_sof;
  assign hist_swap      = swap;
  assign hist_idle_bank = idle_bank;

  always_ff @(posedge clk)
    if (!reset_n)
      idle_bank <= 1'b0;
    else if (swap)
      idle_bank <= ~idle_bank;

  // VALID FLAGS
  always_ff @(posedge clk)
    for (int bank = 0; bank < 2; bank++)
      for (int bin = 0; bin < 256; bin++)
        if (!reset_n)
          bin_valid[bank][bin] <= 1'b0;
        else if (swap && idle_bank == bank[0])
          bin_valid[bank][bin] <= 1'b0;
        else if (write_enable[bank] && h2_bin == bin[7:0])
          bin_valid[bank][bin] <= 1'b1;

  // Each bank has one lookup, at the H0 bin for the active bank and at the
  // APB bin for the idle one.
  logic [1:0]       bin_lookup;

  always_comb
    for (int bank = 0; bank < 2; bank++)
      bin_lookup[bank] = bin_valid[bank][idle_bank == bank[0] ? hist_read_bin : h0_bin];

  // H0
  logic h0_clk;

  clock_gate u_h0_gate (
    .clk       (clk),
    .enable    (pixel_valid | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (h0_clk)
  );

  always_ff @(posedge clk)
    if (!reset_n)
      h0_valid <= 1'b0;
    else
      h0_valid <= pixel_valid;

  always_ff @(posedge h0_clk) begin
    h0_sof <= pixel_sof;
    h0_bin <= pixel_bin;
  end

  // Compares and valid lookup
  logic match_h1, match_h2, h0_bin_valid;

  assign match_h1     = h1_valid && h1_bank == ~idle_bank && h1_bin == h0_bin && !h0_sof;
  assign match_h2     = h2_valid && h2_bank == ~idle_bank && h2_bin == h0_bin && !h0_sof;
  assign h0_bin_valid = bin_lookup[~idle_bank] && !h0_sof;

  // H1
  logic h1_clk;

  clock_gate u_h1_gate (
    .clk       (clk),
    .enable    (h0_valid | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (h1_clk)
  );

  always_ff @(posedge clk)
    if (!reset_n)
      h1_valid <= 1'b0;
    else
      h1_valid <= h0_valid;

  // The read selects carry the bank, the half and the valid flag, so the
  // macro output passes one AND-OR level before the increment.
  always_ff @(posedge h1_clk) begin
    h1_bank    <= ~idle_bank;
    h1_bin     <= h0_bin;
    h1_take_h2 <= match_h1;
    h1_take_h3 <= match_h2 && !match_h1;
    for (int bank = 0; bank < 2; bank++)
      for (int half = 0; half < 2; half++)
        h1_take_read[bank][half] <= h0_bin_valid && !match_h1 && !match_h2
                                    && idle_bank != bank[0] && h0_bin[0] == half[0];
  end

  // Half select, valid and forward
  logic [31:0] read_count, forward_count;

  always_comb begin
    read_count = '0;
    for (int bank = 0; bank < 2; bank++)
      read_count |= ({32{h1_take_read[bank][0]}} & read_data[bank][31:0])
                  | ({32{h1_take_read[bank][1]}} & read_data[bank][63:32]);
  end

  assign forward_count = ({32{h1_take_h2}} & h2_count)
                       | ({32{h1_take_h3}} & h3_count)
                       | read_count;

  // H2
  logic h2_clk;

  clock_gate u_h2_gate (
    .clk       (clk),
    .enable    (h1_valid | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (h2_clk)
  );

  // At a swap, a pixel leaving H1 with the tag of the new active bank is
  // dropped, because that bank is cleared at this edge. A pixel leaving H0
  // carries the old active bank and is never dropped.
  always_ff @(posedge clk)
    if (!reset_n)
      h2_valid <= 1'b0;
    else
      h2_valid <= h1_valid && !(swap && h1_bank == idle_bank);

  always_ff @(posedge h2_clk) begin
    h2_bank  <= h1_bank;
    h2_bin   <= h1_bin;
    h2_count <= forward_count + 32'd1;
  end

  // Write port
  assign write_enable[0] = h2_valid && !h2_bank;
  assign write_enable[1] = h2_valid && h2_bank;
  assign write_word      = {h2_count, h2_count};
  assign write_mask      = h2_bin[0] ? {{32{1'b1}}, 32'b0} : {32'b0, {32{1'b1}}};

  // H3
  logic h3_clk;

  clock_gate u_h3_gate (
    .clk       (clk),
    .enable    (h2_valid | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (h3_clk)
  );

  always_ff @(posedge h3_clk)
    h3_count <= h2_count;

  // APB READ
  // The idle bank's read port is free of pixels. The read waits while H1 or
  // H2 still holds a pixel of that bank, because its count is not yet in the
  // macro.
  logic idle_in_flight;

  assign idle_in_flight = (h1_valid && h1_bank == idle_bank)
                        || (h2_valid && h2_bank == idle_bank);
  assign read_issue     = hist_read_request && !read_capture && !hist_read_done && !idle_in_flight;

  always_ff @(posedge clk)
    if (!reset_n) begin
      read_capture   <= 1'b0;
      hist_read_done <= 1'b0;
    end else begin
      read_capture   <= read_issue;
      hist_read_done <= read_capture;
    end

  always_ff @(posedge clk)
    if (read_issue) begin
      read_bank      <= idle_bank;
      read_odd       <= hist_read_bin[0];
      read_bin_valid <= bin_lookup[idle_bank];
    end

  logic read_data_clk;

  clock_gate u_read_data_gate (
    .clk       (clk),
    .enable    (read_capture | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk)
    if (!read_bin_valid)
      hist_read_data <= '0;
    else if (read_odd)
      hist_read_data <= read_data[read_bank][63:32];
    else
      hist_read_data <= read_data[read_bank][31:0];

  // BANK MACROS
  always_comb
    for (int bank = 0; bank < 2; bank++)
      if (idle_bank == bank[0]) begin
        read_enable[bank]  = read_issue;
        read_address[bank] = hist_read_bin[7:1];
      end else begin
        read_enable[bank]  = h0_valid;
        read_address[bank] = h0_bin[7:1];
      end

  sram_128x64 u_hist_bank0 (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0]),
    .write_enable  (write_enable[0]),
    .write_address (h2_bin[7:1]),
    .write_data    (write_word),
    .write_mask    (write_mask)
  );

  sram_128x64 u_hist_bank1 (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1]),
    .write_enable  (write_enable[1]),
    .write_address (h2_bin[7:1]),
    .write_data    (write_word),
    .write_mask    (write_mask)
  );

endmodule
