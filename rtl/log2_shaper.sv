// Fixed log2 shaper giving a 12-bit code, over two pipeline stages.
module log2_shaper (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [1:0]  valid,       // loads the first and the second stage
  input  logic [15:0] value,
  output logic [11:0] code
);

  logic [1:0] stage_clk;

  for (genvar stage = 0; stage < 2; stage++) begin : g_gate
    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (valid[stage] | ~reset_n),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // LEADING ONE AND MANTISSA
  // A zero input leaves e = 0 and m = 0, which the second stage maps to code 0.
  logic [15:0] normalized;
  logic [3:0]  leading_zeros;
  logic [3:0]  exponent;
  logic [7:0]  mantissa;

  always_comb begin
    normalized    = value;
    leading_zeros = '0;
    if (normalized[15:8] == '0) begin
      normalized       = normalized << 8;
      leading_zeros[3] = 1'b1;
    end
    if (normalized[15:12] == '0) begin
      normalized       = normalized << 4;
      leading_zeros[2] = 1'b1;
    end
    if (normalized[15:14] == '0) begin
      normalized       = normalized << 2;
      leading_zeros[1] = 1'b1;
    end
    if (!normalized[15]) begin
      normalized       = normalized << 1;
      leading_zeros[0] = 1'b1;
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    exponent <= ~leading_zeros;
    mantissa <= normalized[14:7];
  end

  // TABLE INTERPOLATION
  // L[i] and L[i+1] - L[i] for L = (0, 44, 82, 118, 150, 179, 207, 232, 256).
  logic [7:0] knee;
  logic [5:0] slope;
  logic [7:0] mantissa_code;

  always_comb begin
    case (mantissa[7:5])
      3'd0: begin knee = 8'd0;   slope = 6'd44; end
      3'd1: begin knee = 8'd44;  slope = 6'd38; end
      3'd2: begin knee = 8'd82;  slope = 6'd36; end
      3'd3: begin knee = 8'd118; slope = 6'd32; end
      3'd4: begin knee = 8'd150; slope = 6'd29; end
      3'd5: begin knee = 8'd179; slope = 6'd28; end
      3'd6: begin knee = 8'd207; slope = 6'd25; end
      3'd7: begin knee = 8'd232; slope = 6'd24; end
    endcase
    mantissa_code = knee + 8'((11'(slope) * 11'(mantissa[4:0]) + 11'd16) >> 5);
  end

  always_ff @(posedge stage_clk[1])
    code <= {exponent, mantissa_code};

endmodule
