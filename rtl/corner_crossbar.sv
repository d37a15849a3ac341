// Corner crossbar: picks the four tetrahedron corners out of the eight bank words.
module corner_crossbar (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             valid,            // stage 9
  input  logic [7:0][59:0] node_word,        // stage 9, by bank
  input  logic [2:0]       parity,
  input  logic [2:0]       axis_a,
  input  logic [2:0]       axis_b,
  input  logic [2:0][8:0]  fraction,
  output logic [3:0][59:0] corner,           // stage 10, V0 to V3
  output logic [2:0][8:0]  fraction_stage10
);

  logic            stage_clk;
  logic [3:0][2:0] corner_bank;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (valid | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // CORNER BANKS
  assign corner_bank[0] = parity;
  assign corner_bank[1] = parity ^ axis_a;
  assign corner_bank[2] = parity ^ axis_a ^ axis_b;
  assign corner_bank[3] = ~parity;

  // STAGE 10 REGISTERS
  always_ff @(posedge stage_clk) begin
    for (int vertex = 0; vertex < 4; vertex++)
      corner[vertex] <= node_word[corner_bank[vertex]];
    fraction_stage10 <= fraction;
  end

endmodule
