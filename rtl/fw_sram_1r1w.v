// ----------------------------------------------------------------------------
// fw_sram_1r1w.v  one-read one-write register file wrapper
// ----------------------------------------------------------------------------
`default_nettype none

module fw_sram_1r1w #(
    parameter WORDS     = 128,
    parameter BITS      = 64,
    parameter ADDR_BITS = 7
) (
    input  wire                 clk,
    input  wire                 read_enable,
    input  wire [ADDR_BITS-1:0] read_address,
    output wire [BITS-1:0]      read_data,
    input  wire                 write_enable,
    input  wire [ADDR_BITS-1:0] write_address,
    input  wire [BITS-1:0]      write_data
);

    wire [BITS-1:0] write_mask = {BITS{1'b1}};

    // Both branches share the block name so that the macro path stays
    // <wrapper>/g_macro.u_macro whatever the size.
    generate
        if (WORDS == 32) begin : g_macro
            fakeregfile_32x46 u_macro (
                .rclk      (clk),
                .ren_in    (read_enable),
                .raddr_in  (read_address),
                .rdata_out (read_data),
                .wclk      (clk),
                .wen_in    (write_enable),
                .waddr_in  (write_address),
                .wdata_in  (write_data),
                .wmask_in  (write_mask)
            );
        end else begin : g_macro
            fakeregfile_128x64 u_macro (
                .rclk      (clk),
                .ren_in    (read_enable),
                .raddr_in  (read_address),
                .rdata_out (read_data),
                .wclk      (clk),
                .wen_in    (write_enable),
                .waddr_in  (write_address),
                .wdata_in  (write_data),
                .wmask_in  (write_mask)
            );
        end
    endgenerate

endmodule

`default_nettype wire
