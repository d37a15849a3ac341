// Color matrix with rounding and clip, stages 2 to 4.
module color_matrix (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic [3:1]            valid,     // stages 1 to 3 load stages 2 to 4
  input  logic [2:0][2:0][15:0] pixel,     // stage 1 x_c, a copy for each row r
  input  logic [8:0][10:0]      matrix,    // M[r][c] at 3*r+c
  output logic [2:0][15:0]      channel    // stage 4 y_r
);

  logic [4:2] stage_clk;

  for (genvar stage = 2; stage <= 4; stage++) begin : g_gate
    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (valid[stage-1] | ~reset_n),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // STAGE 2 PRODUCTS
  // A 16-bit sample times an S2.8 coefficient fits 27 bits signed.
  logic [8:0][26:0] product;

  always_ff @(posedge stage_clk[2]) begin
    for (int term = 0; term < 9; term++)
      product[term] <= $signed({1'b0, pixel[term / 3][term % 3]}) * $signed(matrix[term]);
  end

  // STAGE 3 SUMS
  // Only the bits above the binary point are kept, because the rounding constant is
  // already added.
  logic [2:0][20:0] sum;

  always_ff @(posedge stage_clk[3]) begin
    for (int row = 0; row < 3; row++)
      sum[row] <= 21'((29'($signed(product[3*row])) + 29'($signed(product[3*row+1]))
                       + 29'($signed(product[3*row+2])) + 29'sd128) >>> 8);
  end

  // STAGE 4 CLIP
  always_ff @(posedge stage_clk[4]) begin
    for (int row = 0; row < 3; row++) begin
      if (sum[row][20])
        channel[row] <= '0;
      else if (|sum[row][19:16])
        channel[row] <= '1;
      else
        channel[row] <= sum[row][15:0];
    end
  end

endmodule
