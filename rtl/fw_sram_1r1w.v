// ----------------------------------------------------------------------------
// fw_sram_1r1w.v  one-read one-write register file wrapper
// ----------------------------------------------------------------------------
`default_nettype none

module fw_sram_1r1w #(
    parameter WORDS     = 128,
    parameter BITS      = 64,
    parameter ADDR_BITS = 7,
    parameter GATED     = 1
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

    // Each port's clock runs only in cycles that use it, since the clock
    // pins draw power on every edge. A register file that is read and
    // written in every cycle of traffic keeps its free clock.
    wire read_clk;
    wire write_clk;

    generate
        if (GATED) begin : g_gate
            fw_clock_gate u_read_gate (
                .clk         (clk),
                .enable      (read_enable),
                .test_enable (1'b0),
                .gated_clk   (read_clk)
            );

            fw_clock_gate u_write_gate (
                .clk         (clk),
                .enable      (write_enable),
                .test_enable (1'b0),
                .gated_clk   (write_clk)
            );
        end else begin : g_free
            assign read_clk  = clk;
            assign write_clk = clk;
        end
    endgenerate

    // Both branches share the block name so that the macro path stays
    // <wrapper>/g_macro.u_macro whatever the size.
    generate
        if (WORDS == 32) begin : g_macro
            fakeregfile_32x46 u_macro (
                .rclk      (read_clk),
                .ren_in    (read_enable),
                .raddr_in  (read_address),
                .rdata_out (read_data),
                .wclk      (write_clk),
                .wen_in    (write_enable),
                .waddr_in  (write_address),
                .wdata_in  (write_data),
                .wmask_in  (write_mask)
            );
        end else begin : g_macro
            fakeregfile_128x64 u_macro (
                .rclk      (read_clk),
                .ren_in    (read_enable),
                .raddr_in  (read_address),
                .rdata_out (read_data),
                .wclk      (write_clk),
                .wen_in    (write_enable),
                .waddr_in  (write_address),
                .wdata_in  (write_data),
                .wmask_in  (write_mask)
            );
        end
    endgenerate

endmodule

`default_nettype wire
