// Tetrahedral interpolation of one rendition from four corner nodes.
module tetra_interp (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,
  input  logic [12:10]        valid,      // stages 10 to 12 load stages 11 to 13
  input  logic [3:0][2:0][9:0] corner,    // stage 10, [vertex][channel]
  input  logic [2:0][8:0]     fraction,   // stage 10, f_a, f_b, f_c
  output logic [2:0][9:0]     channel     // stage 13
);

  logic [13:11] stage_clk;

  for (genvar stage = 11; stage <= 13; stage++) begin : g_gate
    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (valid[stage-1] | ~reset_n),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // STAGE 11 DIFFERENCES
  logic [2:0][2:0][10:0] difference;       // [edge][channel], n_(j+1) - n_j
  logic [2:0][9:0]       base_stage11;
  logic [2:0][8:0]       fraction_stage11;

  always_ff @(posedge stage_clk[11]) begin
    for (int step = 0; step < 3; step++)
      for (int color = 0; color < 3; color++)
        difference[step][color] <= {1'b0, corner[step+1][color]} - {1'b0, corner[step][color]};
    base_stage11     <= corner[0];
    fraction_stage11 <= fraction;
  end

  // STAGE 12 PRODUCTS
  logic [2:0][2:0][19:0] product;
  logic [2:0][9:0]       base_stage12;

  always_ff @(posedge stage_clk[12]) begin
    for (int step = 0; step < 3; step++)
      for (int color = 0; color < 3; color++)
        product[step][color] <= $signed(difference[step][color]) * $signed({1'b0, fraction_stage11[step]});
    base_stage12 <= base_stage11;
  end

  // STAGE 13 SUM AND ROUND
  // Adding n_0 at weight 512 before the shift gives the same result as adding it after.
  always_ff @(posedge stage_clk[13]) begin
    for (int color = 0; color < 3; color++)
      channel[color] <= 10'(($signed({2'b0, base_stage12[color], 9'b0})
                             + $signed(product[0][color])
                             + $signed(product[1][color])
                             + $signed(product[2][color])
                             + 21'sd256) >>> 9);
  end

endmodule
