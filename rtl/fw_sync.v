// ----------------------------------------------------------------------------
// fw_sync.v  two-flop synchronizer for level signals
// ----------------------------------------------------------------------------
`default_nettype none

module fw_sync #(
    parameter BITS = 1
) (
    input  wire            clk,
    input  wire [BITS-1:0] data_in,
    output wire [BITS-1:0] data_out
);

    reg [BITS-1:0] stage_first;
    reg [BITS-1:0] stage_second;

    always @(posedge clk) begin
        stage_first  <= data_in;
        stage_second <= stage_first;
    end

    assign data_out = stage_second;

endmodule

`default_nettype wire
