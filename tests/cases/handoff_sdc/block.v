// ----------------------------------------------------------------------------
// block.v  small netlist for the hand-off SDC check
// ----------------------------------------------------------------------------

// Written for the check's self-test: one register path on each clock, a clock
// gate that scan_en holds open, and one crossing from clk to pclk.
module handoff_block (clk, pclk, scan_en, enable, data_in, data_out, apb_in, apb_out);
  input  clk;
  input  pclk;
  input  scan_en;
  input  enable;
  input  data_in;
  input  apb_in;
  output data_out;
  output apb_out;

  wire gated_clk;
  wire first_n;
  wire second_n;
  wire status_n;
  wire crossed_n;

  ICGx1_ASAP7_75t_R    gate      (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R first     (.CLK(clk), .D(data_in), .QN(first_n));
  DFFHQNx1_ASAP7_75t_R second    (.CLK(gated_clk), .D(first_n), .QN(second_n));
  INVx1_ASAP7_75t_R    data_buf  (.A(second_n), .Y(data_out));
  DFFHQNx1_ASAP7_75t_R status    (.CLK(pclk), .D(apb_in), .QN(status_n));
  DFFHQNx1_ASAP7_75t_R crossed   (.CLK(pclk), .D(second_n), .QN(crossed_n));
  NAND2xp5_ASAP7_75t_R apb_gate  (.A(status_n), .B(crossed_n), .Y(apb_out));
endmodule
