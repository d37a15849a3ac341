// Piecewise linear tone curve of one channel, stages 14 and 15.
module tone_curve #(
  parameter int CURVE_SEGMENTS = 64
) (
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,
  input  logic [14:13]                 valid,    // stages 13 and 14 load stages 14 and 15
  input  logic [CURVE_SEGMENTS:0][9:0] knots,
  input  logic [9:0]                   value,    // stage 13
  output logic [9:0]                   result    // stage 15
);

  localparam int INDEX_BITS    = $clog2(CURVE_SEGMENTS);
  localparam int FRACTION_BITS = 10 - INDEX_BITS;
  localparam int TOTAL_BITS    = FRACTION_BITS + 12;

  localparam logic signed [TOTAL_BITS-1:0] ROUNDING = TOTAL_BITS'(1) <<< (FRACTION_BITS - 1);

  logic [15:14] stage_clk;

  for (genvar stage = 14; stage <= 15; stage++) begin : g_gate
    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (valid[stage-1] | ~reset_n),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // STAGE 14 KNOT SELECT
  // The upper knot is read from the table shifted by one, so both reads are plain
  // indexed mux trees with no adder on the select.
  logic [CURVE_SEGMENTS-1:0][9:0] lower_knots, upper_knots;
  logic [INDEX_BITS-1:0]          segment;
  logic [9:0]                     lower, upper;
  logic [FRACTION_BITS-1:0]       offset;

  assign lower_knots = knots[CURVE_SEGMENTS-1:0];
  assign upper_knots = knots[CURVE_SEGMENTS:1];
  assign segment     = value[9 -: INDEX_BITS];

  always_ff @(posedge stage_clk[14]) begin
    lower  <= lower_knots[segment];
    upper  <= upper_knots[segment];
    offset <= value[FRACTION_BITS-1:0];
  end

  // STAGE 15 MULTIPLY-ADD
  // k[i] is added at weight 2^s before the shift.
  logic [10:0] slope;

  assign slope = {1'b0, upper} - {1'b0, lower};

  always_ff @(posedge stage_clk[15])
    result <= 10'(($signed({2'b0, lower, {FRACTION_BITS{1'b0}}})
                   + $signed(slope) * $signed({1'b0, offset})
                   + ROUNDING) >>> FRACTION_BITS);

endmodule
