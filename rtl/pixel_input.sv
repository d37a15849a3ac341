// Input pixel register, stage 1.
module pixel_input (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  accept,
  input  logic [47:0]           tdata,
  output logic [2:0][2:0][15:0] pixel     // stage 1 R, G, B, one copy a matrix row
);

  logic stage_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (accept | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // Each matrix row takes its own copy, so a sample bit drives one product
  // tree rather than three.
  always_ff @(posedge stage_clk)
    for (int row = 0; row < 3; row++)
      pixel[row] <= tdata;

endmodule
