// ----------------------------------------------------------------------------
// good_slvt.v  the good case on SLVT cells
// ----------------------------------------------------------------------------

module vouzela_fw (clk, pclk, rst_n, presetn, test_mode, scan_en, s_axis_tvalid, m_axis_tready,
    apb_psel, data_in, s_axis_tready, m_axis_tvalid, apb_pready, data_out);
 input clk;
 input pclk;
 input rst_n;
 input presetn;
 input test_mode;
 input scan_en;
 input s_axis_tvalid;
 input m_axis_tready;
 input apb_psel;
 input [1:0] data_in;
 output s_axis_tready;
 output m_axis_tvalid;
 output apb_pready;
 output [1:0] data_out;

 wire net1;
 wire net2;
 wire net3;
 wire tie_low;
 wire core_first_qn;
 wire core_first_q;
 wire core_second_qn;
 wire core_reset_n;
 wire \u_core_reset_sync.u_bypass.test_mode_n ;
 wire apb_first_qn;
 wire apb_first_q;
 wire apb_second_qn;
 wire apb_reset_n;
 wire \u_apb_reset_sync.u_bypass.test_mode_n ;
 wire data_d;
 wire data_qn;
 wire ready_d;
 wire ready_qn;
 wire ready_q;
 wire valid_qn;
 wire valid_q;
 wire valid_go;
 wire pready_qn;
 wire pready_q;
 wire reg_d;
 wire reg_qn;
 wire scan_hold;

 // Input buffers; the core reset fans out through a second buffer
 BUFx2_ASAP7_75t_SL input1 (.A(rst_n), .Y(net1));
 BUFx2_ASAP7_75t_SL rebuffer1 (.A(net1), .Y(net3));
 BUFx2_ASAP7_75t_SL input2 (.A(presetn), .Y(net2));
 TIELOx1_ASAP7_75t_SL tie_0 (.L(tie_low));

 // Core synchronizer and bypass: Y = test_mode & rst_n | !test_mode & stage_second
 DFFHQNx1_ASAP7_75t_SL \u_core_reset_sync.stage_first$_DFF_P_  (.CLK(clk), .D(net3), .QN(core_first_qn));
 INVx1_ASAP7_75t_SL core_first_inv (.A(core_first_qn), .Y(core_first_q));
 DFFHQNx1_ASAP7_75t_L \u_core_reset_sync.stage_second$_DFF_P_  (.CLK(clk), .D(core_first_q), .QN(core_second_qn));
 INVx1_ASAP7_75t_SL \u_core_reset_sync.u_bypass.u_test_mode_n  (.A(test_mode),
    .Y(\u_core_reset_sync.u_bypass.test_mode_n ));
 AO22x1_ASAP7_75t_SL \u_core_reset_sync.u_bypass.u_select  (.A1(test_mode),
    .A2(net1),
    .B1(\u_core_reset_sync.u_bypass.test_mode_n ),
    .B2(core_second_qn),
    .Y(core_reset_n));

 // APB synchronizer and bypass
 DFFHQNx1_ASAP7_75t_SL \u_apb_reset_sync.stage_first$_DFF_P_  (.CLK(pclk), .D(net2), .QN(apb_first_qn));
 INVx1_ASAP7_75t_SL apb_first_inv (.A(apb_first_qn), .Y(apb_first_q));
 DFFHQNx1_ASAP7_75t_SL \u_apb_reset_sync.stage_second$_DFF_P_  (.CLK(pclk), .D(apb_first_q), .QN(apb_second_qn));
 INVx1_ASAP7_75t_SL \u_apb_reset_sync.u_bypass.u_test_mode_n  (.A(test_mode),
    .Y(\u_apb_reset_sync.u_bypass.test_mode_n ));
 AO22x1_ASAP7_75t_SL \u_apb_reset_sync.u_bypass.u_select  (.A1(test_mode),
    .A2(net2),
    .B1(\u_apb_reset_sync.u_bypass.test_mode_n ),
    .B2(apb_second_qn),
    .Y(apb_reset_n));

 // Core registers on the synchronized reset; scan enable gated by test_mode
 AND2x2_ASAP7_75t_SL scan_gate (.A(scan_en), .B(test_mode), .Y(scan_hold));
 AND2x2_ASAP7_75t_SL data_gate (.A(data_in[0]), .B(core_reset_n), .Y(data_d));
 SDFHx1_ASAP7_75t_SL \u_core.data$_DFF_P_  (.CLK(clk), .D(data_d), .SE(scan_hold), .SI(1'b0), .QN(data_qn));
 INVx1_ASAP7_75t_SL data_out_inv (.A(data_qn), .Y(data_out[0]));
 AND2x2_ASAP7_75t_SL ready_gate (.A(s_axis_tvalid), .B(core_reset_n), .Y(ready_d));
 SDFHx1_ASAP7_75t_SL \u_core.ready$_DFF_P_  (.CLK(clk), .D(ready_d), .SE(tie_low), .SI(data_qn), .QN(ready_qn));
 INVx1_ASAP7_75t_SL ready_inv (.A(ready_qn), .Y(ready_q));
 SDFHx1_ASAP7_75t_SL \u_core.valid$_DFF_P_  (.CLK(clk), .D(ready_d), .SE(tie_low), .SI(ready_qn), .QN(valid_qn));
 INVx1_ASAP7_75t_SL valid_inv (.A(valid_qn), .Y(valid_q));

 // Handshake outputs gated by the raw reset
 AND2x2_ASAP7_75t_SL tready_gate (.A(ready_q), .B(net3), .Y(s_axis_tready));
 AND3x1_ASAP7_75t_SL tvalid_gate (.A(valid_q), .B(net3), .C(m_axis_tready), .Y(valid_go));
 BUFx2_ASAP7_75t_SL output1 (.A(valid_go), .Y(m_axis_tvalid));

 // APB registers
 AND2x2_ASAP7_75t_SL reg_gate (.A(data_in[1]), .B(apb_reset_n), .Y(reg_d));
 DFFHQNx1_ASAP7_75t_SL \u_apb.data$_DFF_P_  (.CLK(pclk), .D(reg_d), .QN(reg_qn));
 SDFHx1_ASAP7_75t_SL \u_apb.pready$_DFF_P_  (.CLK(pclk), .D(apb_psel), .SE(tie_low), .SI(tie_low), .QN(pready_qn));
 INVx1_ASAP7_75t_SL pready_inv (.A(pready_qn), .Y(pready_q));
 AND2x2_ASAP7_75t_SL pready_gate (.A(pready_q), .B(net2), .Y(apb_pready));
 assign data_out[1] = reg_qn;
endmodule
