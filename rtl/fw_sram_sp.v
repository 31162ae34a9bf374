// ----------------------------------------------------------------------------
// fw_sram_sp.v  single-port SRAM wrapper
// ----------------------------------------------------------------------------
`default_nettype none

module fw_sram_sp #(
    parameter WORDS     = 256,
    parameter BITS      = 64,
    parameter ADDR_BITS = 8
) (
    input  wire                 clk,
    input  wire                 enable,
    input  wire                 write,
    input  wire [ADDR_BITS-1:0] address,
    input  wire [BITS-1:0]      write_data,
    output wire [BITS-1:0]      read_data
);

    // The macro's clock runs only in cycles that access it, since its clock
    // pin draws power on every edge whether or not it is enabled.
    wire macro_clk;

    fw_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (1'b0),
        .gated_clk   (macro_clk)
    );

    // Both branches share the block name so that the macro path stays
    // <wrapper>/g_macro.u_macro whatever the width.
    generate
        if (WORDS == 256 && BITS == 128) begin : g_macro
            fakeram_256x128 u_macro (
                .clk     (macro_clk),
                .ce_in   (enable),
                .we_in   (write),
                .addr_in (address),
                .wd_in   (write_data),
                .rd_out  (read_data)
            );
        end else begin : g_macro
            fakeram_256x64 u_macro (
                .clk     (macro_clk),
                .ce_in   (enable),
                .we_in   (write),
                .addr_in (address),
                .wd_in   (write_data),
                .rd_out  (read_data)
            );
        end
    endgenerate

endmodule

`default_nettype wire
