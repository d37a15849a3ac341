// Valid, SOF, EOL and commit token flags of pipeline stages 1 to 16.
module frame_tags (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        accept,               // tvalid & tready
  input  logic        first_pixel,          // tuser
  input  logic        line_end,             // tlast
  input  logic        commit_launch,
  output logic [16:1] valid,
  output logic        sof_stage7,
  output logic        sof_stage16,
  output logic        eol_stage16,
  output logic        token_accept,
  output logic        token_enter_stage13,
  output logic        token_enter_stage15,
  output logic        token_left_stage16
);

  logic [16:1] sof, eol;
  logic [17:1] token;

  assign token_accept = accept & first_pixel & commit_launch;

  // STAGE FLAGS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
      sof   <= '0;
      eol   <= '0;
      token <= '0;
    end else begin
      valid <= {valid[15:1], accept};
      sof   <= {sof[15:1], accept & first_pixel};
      eol   <= {eol[15:1], accept & line_end};
      token <= {token[16:1], token_accept};
    end
  end

  assign sof_stage7  = sof[7];
  assign sof_stage16 = sof[16];
  assign eol_stage16 = eol[16];

  // TOKEN POSITION
  // Pending clears at the edge after the token pixel leaves stage 16, so the
  // token is kept for one more place.
  assign token_enter_stage13 = token[12];
  assign token_enter_stage15 = token[14];
  assign token_left_stage16  = token[17];

endmodule
