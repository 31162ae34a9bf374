// ----------------------------------------------------------------------------
// fw_reset_sync.v  reset synchronizer with test bypass
// ----------------------------------------------------------------------------
`default_nettype none

module fw_reset_sync (
    input  wire clk,
    input  wire reset_n_in,
    input  wire test_mode,
    output wire reset_out
);

    reg stage_first;
    reg stage_second;

    // Assertion takes two edges as well, because the flops have no
    // asynchronous clear. The handshake outputs drop at once through the raw
    // port instead.
    always @(posedge clk) begin
        stage_first  <= ~reset_n_in;
        stage_second <= stage_first;
    end

    // Scan controls the reset straight from the port
    assign reset_out = test_mode ? ~reset_n_in : stage_second;

endmodule

`default_nettype wire
