// ----------------------------------------------------------------------------
// fw_aging.v  sweep pointer of the aging operations
// ----------------------------------------------------------------------------
`default_nettype none

module fw_aging (
    input  wire       clk,
    input  wire       core_reset,

    input  wire       age_enable,
    input  wire       age_taken,

    output wire       age_request,
    output reg  [9:0] age_index
);

    assign age_request = age_enable;

    // Sweep pointer, wraps after entry 1023
    always @(posedge clk) begin
        if (core_reset)
            age_index <= 10'd0;
        else if (age_taken)
            age_index <= age_index + 10'd1;
    end

endmodule

`default_nettype wire
