// ----------------------------------------------------------------------------
// fw_clock_gate.v  latch-based clock gate from the kit cell
// ----------------------------------------------------------------------------
`default_nettype none

module fw_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    ICGx2_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule

`default_nettype wire
