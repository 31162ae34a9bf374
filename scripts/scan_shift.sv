// ----------------------------------------------------------------------------
// scan_shift.sv  shift harness driving every scan chain
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

    localparam real PERIOD = 10.0;

    // ========================================================================
    // Shift mode
    // ========================================================================

    reg          clock = 1'b0;
    reg  [15:0]  scan_in = '0;
    wire [15:0]  scan_out;

    wire         s_axis_tready;
    wire [255:0] m_axis_tdata;
    wire [31:0]  m_axis_tkeep;
    wire         m_axis_tlast;
    wire [31:0]  m_axis_tuser;
    wire         m_axis_tvalid;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;

    always #(PERIOD / 2.0) clock = ~clock;

    // Both clocks come from one source so that their edges coincide, and
    // both resets stay released, since test_mode takes them straight from
    // the ports.
    vouzela_fw dut (
        .clk           (clock),
        .rst_n         (1'b1),
        .pclk          (clock),
        .presetn       (1'b1),
        .s_axis_tdata  (256'd0),
        .s_axis_tkeep  (32'd0),
        .s_axis_tlast  (1'b0),
        .s_axis_tuser  (11'd0),
        .s_axis_tvalid (1'b0),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b1),
        .apb_psel      (1'b0),
        .apb_penable   (1'b0),
        .apb_pwrite    (1'b0),
        .apb_paddr     (16'd0),
        .apb_pwdata    (32'd0),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Pattern and trace
    // ========================================================================

    // Each falling edge records scan_out and then drives the next bits, which
    // the following rising edge shifts in.
    int          cycles = 1000;
    int          cycle  = 0;
    bit [31:0]   state  = 32'h1d872b41;

    initial begin
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("seed=%h", state));
        repeat (cycles) begin
            @(negedge clock);
            state ^= state << 13;
            state ^= state >> 17;
            state ^= state << 5;
            scan_in = state[15:0];
            $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
            cycle++;
        end
        $display("SHIFT DONE %0d", cycle);
        $finish;
    end

endmodule
