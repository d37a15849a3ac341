// Behavioural model of the 128 x 64 register file macro, at its own pins.
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // READ PORT
  // The output holds while ren_in is low. A read and a write of one word on
  // the same edge return the old word.
  always_ff @(posedge rclk)
    if (ren_in)
      rdata_out <= memory[raddr_in];

  // WRITE PORT
  always_ff @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

endmodule
