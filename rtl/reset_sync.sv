// Reset synchronizer with a scan bypass.
module reset_sync (
  input  logic clk,
  input  logic reset_n_raw,
  input  logic test_mode,
  output logic reset_n,
  output logic reset_n_flop     // second stage, never bypassed
);

  logic first_stage;
  logic second_stage;
  logic test_mode_n;

  // Both edges of the raw reset pass through the two stages, so assertion
  // and release are both synchronous to clk.
  always_ff @(posedge clk) begin
    first_stage  <= reset_n_raw;
    second_stage <= first_stage;
  end

  // The bypass select is built from library cells. Written as a mux it was
  // merged into the reset loads as consensus terms, which leave the raw reset
  // on the data path of every flop as far as the crossing check can see.
  INVx1_ASAP7_75t_L u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (reset_n_raw),
    .B1 (test_mode_n),
    .B2 (second_stage),
    .Y  (reset_n)
  );

  assign reset_n_flop = second_stage;

endmodule
