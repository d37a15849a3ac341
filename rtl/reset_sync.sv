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

  // Both edges of the raw reset pass through the two stages, so assertion
  // and release are both synchronous to clk.
  always_ff @(posedge clk) begin
    first_stage  <= reset_n_raw;
    second_stage <= first_stage;
  end

  assign reset_n      = test_mode ? reset_n_raw : second_stage;
  assign reset_n_flop = second_stage;

endmodule
