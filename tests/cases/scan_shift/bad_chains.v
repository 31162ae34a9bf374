// ----------------------------------------------------------------------------
// bad_chains.v  small stitched netlist with a gate closed in shift
// ----------------------------------------------------------------------------

module vouzela_fw (apb_paddr,
    apb_penable,
    apb_prdata,
    apb_pready,
    apb_psel,
    apb_pslverr,
    apb_pwdata,
    apb_pwrite,
    clk,
    m_axis_tdata,
    m_axis_tkeep,
    m_axis_tlast,
    m_axis_tready,
    m_axis_tuser,
    m_axis_tvalid,
    pclk,
    presetn,
    rst_n,
    s_axis_tdata,
    s_axis_tkeep,
    s_axis_tlast,
    s_axis_tready,
    s_axis_tuser,
    s_axis_tvalid,
    scan_en,
    scan_in,
    scan_out,
    test_mode);
 input apb_penable;
 input apb_psel;
 input apb_pwrite;
 input clk;
 input m_axis_tready;
 input pclk;
 input presetn;
 input rst_n;
 input s_axis_tlast;
 input s_axis_tvalid;
 input scan_en;
 input test_mode;
 output apb_pready;
 output apb_pslverr;
 output m_axis_tlast;
 output m_axis_tvalid;
 output s_axis_tready;
 input [15:0] apb_paddr;
 input [31:0] apb_pwdata;
 input [255:0] s_axis_tdata;
 input [31:0] s_axis_tkeep;
 input [10:0] s_axis_tuser;
 input [15:0] scan_in;
 output [31:0] apb_prdata;
 output [255:0] m_axis_tdata;
 output [31:0] m_axis_tkeep;
 output [31:0] m_axis_tuser;
 output [15:0] scan_out;

 wire gated_clk;
 wire tie_low;
 wire chain0_flop0_qn;
 wire chain0_flop1_qn;
 wire chain1_flop0_qn;
 wire chain1_flop1_qn;
 wire chain2_flop0_qn;
 wire chain2_flop1_qn;
 wire chain3_flop0_qn;
 wire chain3_flop1_qn;
 wire chain4_flop0_qn;
 wire chain4_flop1_qn;
 wire chain5_flop0_qn;
 wire lockup_5_q;
 wire chain5_flop1_qn;
 wire chain6_flop0_qn;
 wire chain6_flop1_qn;
 wire chain7_flop0_qn;
 wire chain7_flop1_qn;
 wire chain8_flop0_qn;
 wire chain8_flop1_qn;
 wire chain9_flop0_qn;
 wire chain9_inverted;
 wire chain9_buffered;
 wire chain9_flop1_qn;
 wire chain10_flop0_qn;
 wire chain10_flop1_qn;
 wire chain11_flop0_qn;
 wire chain11_flop1_qn;
 wire chain12_flop0_qn;
 wire chain12_flop1_qn;
 wire chain13_flop0_qn;
 wire chain13_flop1_qn;
 wire chain14_flop0_qn;
 wire chain14_flop1_qn;
 wire chain15_flop0_qn;
 wire chain15_flop1_qn;

 TIELOx1_ASAP7_75t_R tie_0 (.L(tie_low));
 ICGx2_ASAP7_75t_R gate_12 (.CLK(clk),
    .ENA(tie_low),
    .SE(tie_low),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk),
    .QN(chain0_flop0_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clk),
    .QN(chain0_flop1_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain0_flop0_qn));
 assign scan_out[0] = chain0_flop1_qn;
 SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk),
    .QN(chain1_flop0_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clk),
    .QN(chain1_flop1_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain1_flop0_qn));
 assign scan_out[1] = chain1_flop1_qn;
 SDFHx1_ASAP7_75t_R chain2_flop0 (.CLK(clk),
    .QN(chain2_flop0_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(clk),
    .QN(chain2_flop1_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain2_flop0_qn));
 assign scan_out[2] = chain2_flop1_qn;
 SDFHx1_ASAP7_75t_SL chain3_flop0 (.CLK(clk),
    .QN(chain3_flop0_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_SL chain3_flop1 (.CLK(clk),
    .QN(chain3_flop1_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain3_flop0_qn));
 assign scan_out[3] = chain3_flop1_qn;
 SDFHx1_ASAP7_75t_R chain4_flop0 (.CLK(clk),
    .QN(chain4_flop0_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_R chain4_flop1 (.CLK(clk),
    .QN(chain4_flop1_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain4_flop0_qn));
 assign scan_out[4] = chain4_flop1_qn;
 SDFHx1_ASAP7_75t_R chain5_flop0 (.CLK(clk),
    .QN(chain5_flop0_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[5]));
 DLLx1_ASAP7_75t_R lockup_5 (.CLK(clk),
    .D(chain5_flop0_qn),
    .Q(lockup_5_q));
 SDFHx1_ASAP7_75t_R chain5_flop1 (.CLK(pclk),
    .QN(chain5_flop1_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(lockup_5_q));
 assign scan_out[5] = chain5_flop1_qn;
 SDFHx1_ASAP7_75t_R chain6_flop0 (.CLK(clk),
    .QN(chain6_flop0_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_R chain6_flop1 (.CLK(clk),
    .QN(chain6_flop1_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain6_flop0_qn));
 assign scan_out[6] = chain6_flop1_qn;
 SDFHx1_ASAP7_75t_SL chain7_flop0 (.CLK(clk),
    .QN(chain7_flop0_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_SL chain7_flop1 (.CLK(clk),
    .QN(chain7_flop1_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain7_flop0_qn));
 assign scan_out[7] = chain7_flop1_qn;
 SDFHx1_ASAP7_75t_R chain8_flop0 (.CLK(clk),
    .QN(chain8_flop0_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[8]));
 SDFHx1_ASAP7_75t_R chain8_flop1 (.CLK(clk),
    .QN(chain8_flop1_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain8_flop0_qn));
 assign scan_out[8] = chain8_flop1_qn;
 SDFHx1_ASAP7_75t_R chain9_flop0 (.CLK(clk),
    .QN(chain9_flop0_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[9]));
 INVx1_ASAP7_75t_R chain9_inverter (.A(chain9_flop0_qn),
    .Y(chain9_inverted));
 BUFx2_ASAP7_75t_L chain9_buffer (.A(chain9_inverted),
    .Y(chain9_buffered));
 SDFHx1_ASAP7_75t_R chain9_flop1 (.CLK(clk),
    .QN(chain9_flop1_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain9_buffered));
 assign scan_out[9] = chain9_flop1_qn;
 SDFHx1_ASAP7_75t_R chain10_flop0 (.CLK(clk),
    .QN(chain10_flop0_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[10]));
 SDFHx1_ASAP7_75t_R chain10_flop1 (.CLK(clk),
    .QN(chain10_flop1_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain10_flop0_qn));
 assign scan_out[10] = chain10_flop1_qn;
 SDFHx1_ASAP7_75t_SL chain11_flop0 (.CLK(clk),
    .QN(chain11_flop0_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[11]));
 SDFHx1_ASAP7_75t_SL chain11_flop1 (.CLK(clk),
    .QN(chain11_flop1_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain11_flop0_qn));
 assign scan_out[11] = chain11_flop1_qn;
 SDFHx1_ASAP7_75t_R chain12_flop0 (.CLK(gated_clk),
    .QN(chain12_flop0_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[12]));
 SDFHx1_ASAP7_75t_R chain12_flop1 (.CLK(gated_clk),
    .QN(chain12_flop1_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain12_flop0_qn));
 assign scan_out[12] = chain12_flop1_qn;
 SDFHx1_ASAP7_75t_R chain13_flop0 (.CLK(clk),
    .QN(chain13_flop0_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[13]));
 SDFHx1_ASAP7_75t_R chain13_flop1 (.CLK(clk),
    .QN(chain13_flop1_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain13_flop0_qn));
 assign scan_out[13] = chain13_flop1_qn;
 SDFHx1_ASAP7_75t_R chain14_flop0 (.CLK(clk),
    .QN(chain14_flop0_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[14]));
 SDFHx1_ASAP7_75t_R chain14_flop1 (.CLK(clk),
    .QN(chain14_flop1_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain14_flop0_qn));
 assign scan_out[14] = chain14_flop1_qn;
 SDFHx1_ASAP7_75t_SL chain15_flop0 (.CLK(clk),
    .QN(chain15_flop0_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[15]));
 SDFHx1_ASAP7_75t_SL chain15_flop1 (.CLK(clk),
    .QN(chain15_flop1_qn),
    .D(tie_low),
    .SE(scan_en),
    .SI(chain15_flop0_qn));
 assign scan_out[15] = chain15_flop1_qn;
endmodule
