// ----------------------------------------------------------------------------
// fakeram_256x128.v  behavioral model of the 256x128 SRAM macro
// ----------------------------------------------------------------------------
`default_nettype none

module fakeram_256x128 (
    input  wire           clk,
    input  wire           ce_in,
    input  wire           we_in,
    input  wire [7:0]     addr_in,
    input  wire [127:0]   wd_in,
    output reg  [127:0]   rd_out
);

    reg [127:0] memory [0:255];

    // Write stores the word as given and the read returns the old word.
    // The output goes unknown after an edge without ce_in, as on the macro.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= {128{1'bx}};
        end
    end

endmodule

`default_nettype wire
