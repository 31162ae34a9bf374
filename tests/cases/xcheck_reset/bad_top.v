// ----------------------------------------------------------------------------
// bad_top.v  small stand-in top with an unreset error response
// ----------------------------------------------------------------------------
`default_nettype none

module vouzela_fw (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,
    input  wire [255:0] s_axis_tdata,
    input  wire [31:0]  s_axis_tkeep,
    input  wire         s_axis_tlast,
    input  wire [10:0]  s_axis_tuser,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    output wire [255:0] m_axis_tdata,
    output wire [31:0]  m_axis_tkeep,
    output wire         m_axis_tlast,
    output wire [31:0]  m_axis_tuser,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [15:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // ========================================================================
    // Stream side
    // ========================================================================

    reg         ready;
    reg         valid;
    reg         last;
    reg [255:0] data;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
            valid <= 1'b0;
            last  <= 1'b0;
        end else begin
            ready <= m_axis_tready;
            valid <= s_axis_tvalid & ready;
            last  <= s_axis_tvalid & ready & s_axis_tlast;
        end
    end

    always @(posedge clk) begin
        if (s_axis_tvalid)
            data <= s_axis_tdata;
    end

    assign s_axis_tready = ready;
    assign m_axis_tvalid = valid;
    assign m_axis_tlast  = last;
    assign m_axis_tdata  = data;
    assign m_axis_tkeep  = {32{valid}};
    assign m_axis_tuser  = 32'd0;

    // ========================================================================
    // APB side
    // ========================================================================

    reg        pready;
    reg        pslverr;
    reg [31:0] prdata;

    always @(posedge pclk) begin
        if (!presetn)
            pready <= 1'b0;
        else
            pready <= apb_psel & ~apb_penable;
    end

    always @(posedge pclk) begin
        if (apb_psel & ~apb_penable)
            pslverr <= apb_paddr[15];
    end

    always @(posedge pclk) begin
        if (apb_psel)
            prdata <= apb_pwdata;
    end

    assign apb_pready  = pready;
    assign apb_pslverr = pslverr;
    assign apb_prdata  = prdata;
    assign scan_out    = 16'd0;

endmodule

`default_nettype wire
