// ----------------------------------------------------------------------------
// fw_ingress.v  capture register and frame start at the pins
// ----------------------------------------------------------------------------
`default_nettype none

module fw_ingress (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         port_reset_n,

    input  wire [255:0] s_axis_tdata,
    input  wire [31:0]  s_axis_tkeep,
    input  wire         s_axis_tlast,
    input  wire [10:0]  s_axis_tuser,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,

    input  wire         ingress_ready,

    output reg          cap_valid,
    output reg  [255:0] cap_data,
    output reg  [31:0]  cap_keep,
    output reg          cap_last,
    output reg  [10:0]  cap_user,
    output reg          cap_first,
    output wire         short_frame
);

    reg expect_first;

    wire accept = s_axis_tvalid & ingress_ready;

    // Handshake
    assign s_axis_tready = ingress_ready & port_reset_n;

    // Capture register
    // cap_valid has no reset: ingress_ready is low from the first reset edge
    // on, so it is low again from the second one, while every unit behind it
    // is still held in reset.
    always @(posedge clk) begin
        cap_valid <= accept;
        cap_data  <= s_axis_tdata;
        cap_keep  <= s_axis_tkeep;
        cap_last  <= s_axis_tlast;
        cap_user  <= s_axis_tuser;
        cap_first <= expect_first;
    end

    // Frame start
    always @(posedge clk) begin
        if (core_reset)
            expect_first <= 1'b1;
        else if (accept)
            expect_first <= s_axis_tlast;
    end

    // One-beat frame
    assign short_frame = cap_valid & cap_first & cap_last;

endmodule

`default_nettype wire
