// ----------------------------------------------------------------------------
// fakeregfile_32x46.v  behavioral model of the 32x46 register file macro
// ----------------------------------------------------------------------------
`default_nettype none

module fakeregfile_32x46 (
    input  wire           rclk,
    input  wire           ren_in,
    input  wire [4:0]     raddr_in,
    output reg  [45:0]    rdata_out,
    input  wire           wclk,
    input  wire           wen_in,
    input  wire [4:0]     waddr_in,
    input  wire [45:0]    wdata_in,
    input  wire [45:0]    wmask_in
);

    reg [45:0] memory [0:31];

    // Write port, masked per bit
    always @(posedge wclk) begin
        if (wen_in)
            memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end

    // Read port, holds without ren_in
    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= memory[raddr_in];
    end

endmodule

`default_nettype wire
