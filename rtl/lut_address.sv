// LUT addressing: node indices, tetrahedron order and the eight bank addresses.
module lut_address (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic            valid,          // stage 6
  input  logic [2:0][11:0] code,          // stage 6 shaped R, G, B
  output logic [7:0][6:0] bank_address,   // stage 7
  output logic [2:0]      parity,         // bank of V0
  output logic [2:0]      axis_a,         // bank bit of the largest fraction
  output logic [2:0]      axis_b,         // bank bit of the middle fraction
  output logic [2:0][8:0] fraction        // f_a, f_b, f_c
);

  logic       stage_clk;
  logic [8:0] fraction_r, fraction_g, fraction_b;
  logic       r_ge_g, g_ge_b, r_ge_b;
  logic [2:0] next_axis_a, next_axis_b;
  logic [2:0][8:0] next_fraction;
  logic [7:0][6:0] next_address;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (valid | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // TETRAHEDRON ORDER
  assign fraction_r = code[0][8:0];
  assign fraction_g = code[1][8:0];
  assign fraction_b = code[2][8:0];

  assign r_ge_g = fraction_r >= fraction_g;
  assign g_ge_b = fraction_g >= fraction_b;
  assign r_ge_b = fraction_r >= fraction_b;

  // Ties resolve to R before G before B.
  always_comb begin
    if (r_ge_g) begin
      if (g_ge_b) begin
        next_axis_a   = 3'b100;
        next_axis_b   = 3'b010;
        next_fraction = {fraction_b, fraction_g, fraction_r};
      end else if (r_ge_b) begin
        next_axis_a   = 3'b100;
        next_axis_b   = 3'b001;
        next_fraction = {fraction_g, fraction_b, fraction_r};
      end else begin
        next_axis_a   = 3'b001;
        next_axis_b   = 3'b100;
        next_fraction = {fraction_g, fraction_r, fraction_b};
      end
    end else begin
      if (r_ge_b) begin
        next_axis_a   = 3'b010;
        next_axis_b   = 3'b100;
        next_fraction = {fraction_b, fraction_r, fraction_g};
      end else if (g_ge_b) begin
        next_axis_a   = 3'b010;
        next_axis_b   = 3'b001;
        next_fraction = {fraction_r, fraction_b, fraction_g};
      end else begin
        next_axis_a   = 3'b001;
        next_axis_b   = 3'b010;
        next_fraction = {fraction_r, fraction_g, fraction_b};
      end
    end
  end

  // BANK ADDRESSES
  // Bank k holds the corner with node i_c + (k_c xor i_c[0]) on each axis, whose half
  // index is (i_c >> 1) + 1 only where i_c is odd and k_c is clear.
  always_comb begin
    logic [2:0] bank_bits, half_r, half_g, half_b;
    for (int bank = 0; bank < 8; bank++) begin
      bank_bits = 3'(bank);
      half_r    = {1'b0, code[0][11:10]} + {2'b0, code[0][9] & ~bank_bits[2]};
      half_g    = {1'b0, code[1][11:10]} + {2'b0, code[1][9] & ~bank_bits[1]};
      half_b    = {1'b0, code[2][11:10]} + {2'b0, code[2][9] & ~bank_bits[0]};
      next_address[bank] = 7'd25 * {4'b0, half_r} + 7'd5 * {4'b0, half_g} + {4'b0, half_b};
    end
  end

  // STAGE 7 REGISTERS
  always_ff @(posedge stage_clk) begin
    bank_address <= next_address;
    parity       <= {code[0][9], code[1][9], code[2][9]};
    axis_a       <= next_axis_a;
    axis_b       <= next_axis_b;
    fraction     <= next_fraction;
  end

endmodule
