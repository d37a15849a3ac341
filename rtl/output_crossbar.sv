// Writer port data select, stage 16.
module output_crossbar (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic            valid,     // stage 15
  input  logic [1:0]      route,     // per port, 0 SDR, 1 HDR
  input  logic [2:0][9:0] sdr,       // stage 15
  input  logic [2:0][9:0] hdr,
  output logic [2:0][9:0] port0,     // stage 16
  output logic [2:0][9:0] port1
);

  logic stage_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (valid | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    port0 <= route[0] ? hdr : sdr;
    port1 <= route[1] ? hdr : sdr;
  end

endmodule
