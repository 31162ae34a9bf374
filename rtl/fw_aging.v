// ----------------------------------------------------------------------------
// fw_aging.v  sweep pointer of the aging operations
// ----------------------------------------------------------------------------
`default_nettype none

module fw_aging (
    input  wire       clk,
    input  wire       core_reset,

    input  wire       age_taken,

    output wire       age_request,
    output reg  [9:0] age_index
);

    // The sweep runs in every free slot, also with aging off, because its
    // visits keep the window and idle times of silent flows from wrapping.
    assign age_request = 1'b1;

    // Sweep pointer, wraps after entry 1023
    always @(posedge clk) begin
        if (core_reset)
            age_index <= 10'd0;
        else if (age_taken)
            age_index <= age_index + 10'd1;
    end

endmodule

`default_nettype wire
