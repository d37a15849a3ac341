// The eight LUT bank macros with their read registers and node write port.
module lut_banks (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [8:7]       valid,               // stage 7 reads the banks, stage 8 loads the read registers
  input  logic [7:0][6:0]  bank_address,        // stage 7
  input  logic [2:0]       parity,              // stage 7
  input  logic [2:0]       axis_a,
  input  logic [2:0]       axis_b,
  input  logic [2:0][8:0]  fraction,
  input  logic             lut_write_enable,
  input  logic [2:0]       lut_write_bank,
  input  logic [6:0]       lut_write_address,
  input  logic [59:0]      lut_write_data,
  output logic [7:0][59:0] node_word,           // stage 9
  output logic [2:0]       parity_stage9,
  output logic [2:0]       axis_a_stage9,
  output logic [2:0]       axis_b_stage9,
  output logic [2:0][8:0]  fraction_stage9
);

  logic [7:0]       write_enable;
  logic [63:0]      write_word;
  // Bits [63:60] of a node word are always zero and are not registered.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][63:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // WRITE PORT
  always_comb begin
    for (int bank = 0; bank < 8; bank++)
      write_enable[bank] = lut_write_enable && lut_write_bank == 3'(bank);
  end

  assign write_word = {4'b0, lut_write_data};

  // BANK MACROS
  sram_128x64 u_lut_bank0 (
    .clk (clk), .read_enable (valid[7]), .read_address (bank_address[0]), .read_data (read_data[0]),
    .write_enable (write_enable[0]), .write_address (lut_write_address), .write_data (write_word), .write_mask ('1)
  );
  sram_128x64 u_lut_bank1 (
    .clk (clk), .read_enable (valid[7]), .read_address (bank_address[1]), .read_data (read_data[1]),
    .write_enable (write_enable[1]), .write_address (lut_write_address), .write_data (write_word), .write_mask ('1)
  );
  sram_128x64 u_lut_bank2 (
    .clk (clk), .read_enable (valid[7]), .read_address (bank_address[2]), .read_data (read_data[2]),
    .write_enable (write_enable[2]), .write_address (lut_write_address), .write_data (write_word), .write_mask ('1)
  );
  sram_128x64 u_lut_bank3 (
    .clk (clk), .read_enable (valid[7]), .read_address (bank_address[3]), .read_data (read_data[3]),
    .write_enable (write_enable[3]), .write_address (lut_write_address), .write_data (write_word), .write_mask ('1)
  );
  sram_128x64 u_lut_bank4 (
    .clk (clk), .read_enable (valid[7]), .read_address (bank_address[4]), .read_data (read_data[4]),
    .write_enable (write_enable[4]), .write_address (lut_write_address), .write_data (write_word), .write_mask ('1)
  );
  sram_128x64 u_lut_bank5 (
    .clk (clk), .read_enable (valid[7]), .read_address (bank_address[5]), .read_data (read_data[5]),
    .write_enable (write_enable[5]), .write_address (lut_write_address), .write_data (write_word), .write_mask ('1)
  );
  sram_128x64 u_lut_bank6 (
    .clk (clk), .read_enable (valid[7]), .read_address (bank_address[6]), .read_data (read_data[6]),
    .write_enable (write_enable[6]), .write_address (lut_write_address), .write_data (write_word), .write_mask ('1)
  );
  sram_128x64 u_lut_bank7 (
    .clk (clk), .read_enable (valid[7]), .read_address (bank_address[7]), .read_data (read_data[7]),
    .write_enable (write_enable[7]), .write_address (lut_write_address), .write_data (write_word), .write_mask ('1)
  );

  // READ REGISTERS
  // One gate a bank keeps each gated clock local to its macro.
  for (genvar bank = 0; bank < 8; bank++) begin : g_read
    logic read_clk;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (valid[8] | ~reset_n),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    logic [59:0] word;

    always_ff @(posedge read_clk)
      word <= read_data[bank][59:0];

    assign node_word[bank] = word;
  end

  // ORDER AND FRACTIONS, STAGES 8 AND 9
  logic            stage8_clk, stage9_clk;
  logic [2:0]      parity_stage8, axis_a_stage8, axis_b_stage8;
  logic [2:0][8:0] fraction_stage8;

  clock_gate u_stage8_gate (
    .clk       (clk),
    .enable    (valid[7] | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (stage8_clk)
  );

  clock_gate u_stage9_gate (
    .clk       (clk),
    .enable    (valid[8] | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (stage9_clk)
  );

  always_ff @(posedge stage8_clk) begin
    parity_stage8   <= parity;
    axis_a_stage8   <= axis_a;
    axis_b_stage8   <= axis_b;
    fraction_stage8 <= fraction;
  end

  always_ff @(posedge stage9_clk) begin
    parity_stage9   <= parity_stage8;
    axis_a_stage9   <= axis_a_stage8;
    axis_b_stage9   <= axis_b_stage8;
    fraction_stage9 <= fraction_stage8;
  end

endmodule
