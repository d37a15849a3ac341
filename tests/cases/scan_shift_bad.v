module tone_engine (apb_irq,
    apb_penable,
    apb_pready,
    apb_psel,
    apb_pslverr,
    apb_pwrite,
    clk,
    m_axis_out0_tlast,
    m_axis_out0_tuser,
    m_axis_out0_tvalid,
    m_axis_out1_tlast,
    m_axis_out1_tuser,
    m_axis_out1_tvalid,
    pclk,
    presetn,
    rst_n,
    s_axis_pix_tlast,
    s_axis_pix_tready,
    s_axis_pix_tuser,
    s_axis_pix_tvalid,
    scan_en,
    test_mode,
    apb_paddr,
    apb_prdata,
    apb_pwdata,
    m_axis_out0_tdata,
    m_axis_out1_tdata,
    s_axis_pix_tdata,
    scan_in,
    scan_out);
 output apb_irq;
 input apb_penable;
 output apb_pready;
 input apb_psel;
 output apb_pslverr;
 input apb_pwrite;
 input clk;
 output m_axis_out0_tlast;
 output m_axis_out0_tuser;
 output m_axis_out0_tvalid;
 output m_axis_out1_tlast;
 output m_axis_out1_tuser;
 output m_axis_out1_tvalid;
 input pclk;
 input presetn;
 input rst_n;
 input s_axis_pix_tlast;
 output s_axis_pix_tready;
 input s_axis_pix_tuser;
 input s_axis_pix_tvalid;
 input scan_en;
 input test_mode;
 input [13:0] apb_paddr;
 output [31:0] apb_prdata;
 input [31:0] apb_pwdata;
 output [31:0] m_axis_out0_tdata;
 output [31:0] m_axis_out1_tdata;
 input [47:0] s_axis_pix_tdata;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire func_zero;
 wire scan_enable_buffered;
 wire chain0_q0;
 wire chain0_q1;
 wire chain0_q2;
 wire chain1_q0;
 wire chain1_q1;
 wire chain1_q2;
 wire chain2_q0;
 wire chain2_q1;
 wire chain2_q2;
 wire chain3_q0;
 wire chain3_q1;
 wire chain3_q2;
 wire chain4_q0;
 wire chain4_q1;
 wire chain4_q2;
 wire chain5_q0;
 wire chain5_q1;
 wire chain5_q2;
 wire chain6_q0;
 wire chain6_q1;
 wire chain6_q2;
 wire chain7_q0;
 wire chain7_q1;
 wire chain7_q2;
 wire chain8_q0;
 wire chain8_q1;
 wire chain8_q2;
 wire chain9_q0;
 wire chain9_q1;
 wire chain9_q2;
 wire chain10_q0;
 wire chain10_q1;
 wire chain10_q2;
 wire chain11_q0;
 wire chain11_q1;
 wire chain11_q2;
 wire chain12_q0;
 wire chain12_q1;
 wire chain12_q2;
 wire chain13_q0;
 wire chain13_q1;
 wire chain13_q2;
 wire chain14_q0;
 wire chain14_q1;
 wire chain14_q2;
 wire chain15_q0;
 wire chain15_q1;
 wire chain15_q2;

 TIELOx1_ASAP7_75t_L tie_func (.L(func_zero));
 BUFx4_ASAP7_75t_L scan_en_tree_0_0 (.A(scan_en),
    .Y(scan_enable_buffered));
 SDFHx1_ASAP7_75t_L chain0_flop0 (.CLK(clk),
    .D(func_zero),
    .QN(chain0_q0),
    .SE(scan_enable_buffered),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(clk),
    .D(func_zero),
    .QN(chain0_q1),
    .SE(scan_enable_buffered),
    .SI(chain0_q0));
 SDFHx1_ASAP7_75t_L chain0_flop2 (.CLK(clk),
    .D(func_zero),
    .QN(chain0_q2),
    .SE(scan_enable_buffered),
    .SI(chain0_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer0 (.A(chain0_q2),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(clk),
    .D(func_zero),
    .QN(chain1_q0),
    .SE(scan_enable_buffered),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L chain1_flop1 (.CLK(clk),
    .D(func_zero),
    .QN(chain1_q1),
    .SE(scan_enable_buffered),
    .SI(chain1_q0));
 SDFHx1_ASAP7_75t_L chain1_flop2 (.CLK(clk),
    .D(func_zero),
    .QN(chain1_q2),
    .SE(scan_enable_buffered),
    .SI(chain1_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer1 (.A(chain1_q2),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_L chain2_flop0 (.CLK(clk),
    .D(func_zero),
    .QN(chain2_q0),
    .SE(scan_enable_buffered),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L chain2_flop1 (.CLK(clk),
    .D(func_zero),
    .QN(chain2_q1),
    .SE(scan_enable_buffered),
    .SI(chain2_q0));
 SDFHx1_ASAP7_75t_L chain2_flop2 (.CLK(clk),
    .D(func_zero),
    .QN(chain2_q2),
    .SE(scan_enable_buffered),
    .SI(chain2_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer2 (.A(chain2_q2),
    .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_L chain3_flop0 (.CLK(clk),
    .D(func_zero),
    .QN(chain3_q0),
    .SE(scan_enable_buffered),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L chain3_flop1 (.CLK(clk),
    .D(func_zero),
    .QN(chain3_q1),
    .SE(scan_enable_buffered),
    .SI(chain3_q0));
 SDFHx1_ASAP7_75t_L chain3_flop2 (.CLK(clk),
    .D(func_zero),
    .QN(chain3_q2),
    .SE(scan_enable_buffered),
    .SI(chain3_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer3 (.A(chain3_q2),
    .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_L chain4_flop0 (.CLK(clk),
    .D(func_zero),
    .QN(chain4_q0),
    .SE(scan_enable_buffered),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_L chain4_flop1 (.CLK(clk),
    .D(func_zero),
    .QN(chain4_q1),
    .SE(scan_enable_buffered),
    .SI(chain4_q0));
 SDFHx1_ASAP7_75t_L chain4_flop2 (.CLK(clk),
    .D(func_zero),
    .QN(chain4_q2),
    .SE(scan_enable_buffered),
    .SI(chain4_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer4 (.A(chain4_q2),
    .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_L chain5_flop0 (.CLK(clk),
    .D(func_zero),
    .QN(chain5_q0),
    .SE(scan_enable_buffered),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_L chain5_flop1 (.CLK(clk),
    .D(func_zero),
    .QN(chain5_q1),
    .SE(1'b0),
    .SI(chain5_q0));
 SDFHx1_ASAP7_75t_L chain5_flop2 (.CLK(clk),
    .D(func_zero),
    .QN(chain5_q2),
    .SE(scan_enable_buffered),
    .SI(chain5_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer5 (.A(chain5_q2),
    .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_L chain6_flop0 (.CLK(clk),
    .D(func_zero),
    .QN(chain6_q0),
    .SE(scan_enable_buffered),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_L chain6_flop1 (.CLK(clk),
    .D(func_zero),
    .QN(chain6_q1),
    .SE(scan_enable_buffered),
    .SI(chain6_q0));
 SDFHx1_ASAP7_75t_L chain6_flop2 (.CLK(clk),
    .D(func_zero),
    .QN(chain6_q2),
    .SE(scan_enable_buffered),
    .SI(chain6_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer6 (.A(chain6_q2),
    .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_L chain7_flop0 (.CLK(clk),
    .D(func_zero),
    .QN(chain7_q0),
    .SE(scan_enable_buffered),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_L chain7_flop1 (.CLK(clk),
    .D(func_zero),
    .QN(chain7_q1),
    .SE(scan_enable_buffered),
    .SI(chain7_q0));
 SDFHx1_ASAP7_75t_L chain7_flop2 (.CLK(clk),
    .D(func_zero),
    .QN(chain7_q2),
    .SE(scan_enable_buffered),
    .SI(chain7_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer7 (.A(chain7_q2),
    .Y(scan_out[7]));
 SDFHx1_ASAP7_75t_L chain8_flop0 (.CLK(clk),
    .D(func_zero),
    .QN(chain8_q0),
    .SE(scan_enable_buffered),
    .SI(scan_in[8]));
 SDFHx1_ASAP7_75t_L chain8_flop1 (.CLK(clk),
    .D(func_zero),
    .QN(chain8_q1),
    .SE(scan_enable_buffered),
    .SI(chain8_q0));
 SDFHx1_ASAP7_75t_L chain8_flop2 (.CLK(clk),
    .D(func_zero),
    .QN(chain8_q2),
    .SE(scan_enable_buffered),
    .SI(chain8_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer8 (.A(chain8_q2),
    .Y(scan_out[8]));
 SDFHx1_ASAP7_75t_L chain9_flop0 (.CLK(clk),
    .D(func_zero),
    .QN(chain9_q0),
    .SE(scan_enable_buffered),
    .SI(scan_in[9]));
 SDFHx1_ASAP7_75t_L chain9_flop1 (.CLK(clk),
    .D(func_zero),
    .QN(chain9_q1),
    .SE(scan_enable_buffered),
    .SI(chain9_q0));
 SDFHx1_ASAP7_75t_L chain9_flop2 (.CLK(clk),
    .D(func_zero),
    .QN(chain9_q2),
    .SE(scan_enable_buffered),
    .SI(chain9_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer9 (.A(chain9_q2),
    .Y(scan_out[9]));
 SDFHx1_ASAP7_75t_L chain10_flop0 (.CLK(clk),
    .D(func_zero),
    .QN(chain10_q0),
    .SE(scan_enable_buffered),
    .SI(scan_in[10]));
 SDFHx1_ASAP7_75t_L chain10_flop1 (.CLK(clk),
    .D(func_zero),
    .QN(chain10_q1),
    .SE(scan_enable_buffered),
    .SI(chain10_q0));
 SDFHx1_ASAP7_75t_L chain10_flop2 (.CLK(clk),
    .D(func_zero),
    .QN(chain10_q2),
    .SE(scan_enable_buffered),
    .SI(chain10_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer10 (.A(chain10_q2),
    .Y(scan_out[10]));
 SDFHx1_ASAP7_75t_L chain11_flop0 (.CLK(clk),
    .D(func_zero),
    .QN(chain11_q0),
    .SE(scan_enable_buffered),
    .SI(scan_in[11]));
 SDFHx1_ASAP7_75t_L chain11_flop1 (.CLK(clk),
    .D(func_zero),
    .QN(chain11_q1),
    .SE(scan_enable_buffered),
    .SI(chain11_q0));
 SDFHx1_ASAP7_75t_L chain11_flop2 (.CLK(clk),
    .D(func_zero),
    .QN(chain11_q2),
    .SE(scan_enable_buffered),
    .SI(chain11_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer11 (.A(chain11_q2),
    .Y(scan_out[11]));
 SDFHx1_ASAP7_75t_L chain12_flop0 (.CLK(clk),
    .D(func_zero),
    .QN(chain12_q0),
    .SE(scan_enable_buffered),
    .SI(scan_in[12]));
 SDFHx1_ASAP7_75t_L chain12_flop1 (.CLK(clk),
    .D(func_zero),
    .QN(chain12_q1),
    .SE(scan_enable_buffered),
    .SI(chain12_q0));
 SDFHx1_ASAP7_75t_L chain12_flop2 (.CLK(clk),
    .D(func_zero),
    .QN(chain12_q2),
    .SE(scan_enable_buffered),
    .SI(chain12_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer12 (.A(chain12_q2),
    .Y(scan_out[12]));
 SDFHx1_ASAP7_75t_L chain13_flop0 (.CLK(clk),
    .D(func_zero),
    .QN(chain13_q0),
    .SE(scan_enable_buffered),
    .SI(scan_in[13]));
 SDFHx1_ASAP7_75t_L chain13_flop1 (.CLK(clk),
    .D(func_zero),
    .QN(chain13_q1),
    .SE(scan_enable_buffered),
    .SI(chain13_q0));
 SDFHx1_ASAP7_75t_L chain13_flop2 (.CLK(clk),
    .D(func_zero),
    .QN(chain13_q2),
    .SE(scan_enable_buffered),
    .SI(chain13_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer13 (.A(chain13_q2),
    .Y(scan_out[13]));
 SDFHx1_ASAP7_75t_L chain14_flop0 (.CLK(clk),
    .D(func_zero),
    .QN(chain14_q0),
    .SE(scan_enable_buffered),
    .SI(scan_in[14]));
 SDFHx1_ASAP7_75t_L chain14_flop1 (.CLK(clk),
    .D(func_zero),
    .QN(chain14_q1),
    .SE(scan_enable_buffered),
    .SI(chain14_q0));
 SDFHx1_ASAP7_75t_L chain14_flop2 (.CLK(clk),
    .D(func_zero),
    .QN(chain14_q2),
    .SE(scan_enable_buffered),
    .SI(chain14_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer14 (.A(chain14_q2),
    .Y(scan_out[14]));
 SDFHx1_ASAP7_75t_L chain15_flop0 (.CLK(pclk),
    .D(func_zero),
    .QN(chain15_q0),
    .SE(scan_enable_buffered),
    .SI(scan_in[15]));
 SDFHx1_ASAP7_75t_L chain15_flop1 (.CLK(pclk),
    .D(func_zero),
    .QN(chain15_q1),
    .SE(scan_enable_buffered),
    .SI(chain15_q0));
 SDFHx1_ASAP7_75t_L chain15_flop2 (.CLK(pclk),
    .D(func_zero),
    .QN(chain15_q2),
    .SE(scan_enable_buffered),
    .SI(chain15_q1));
 BUFx2_ASAP7_75t_L scan_out_buffer15 (.A(chain15_q2),
    .Y(scan_out[15]));
endmodule
