// BT.2020 luminance of the matrix output, stage 5.
module luma_weight (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             valid,      // stage 4
  input  logic [2:0][15:0] channel,    // stage 4 y_0, y_1, y_2
  output logic [15:0]      luma        // stage 5 Y
);

  logic stage_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (valid | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk)
    luma <= 16'((24'd67 * 24'(channel[0]) + 24'd174 * 24'(channel[1])
                 + 24'd15 * 24'(channel[2]) + 24'd128) >> 8);

endmodule
