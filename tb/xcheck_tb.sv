// ----------------------------------------------------------------------------
// xcheck_tb.sv  unknown control outputs after the minimum resets
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module xcheck_tb;

    localparam real CLK_PERIOD    = 1.176;
    localparam real PCLK_PERIOD   = 10.0;
    localparam real PCLK_OFFSET   = 3.3;
    localparam int  RESET_CYCLES  = 4;
    localparam int  REPORT_LIMIT  = 20;

    // ========================================================================
    // Clocks, resets and idle inputs
    // ========================================================================

    reg          clk = 1'b0;
    reg          pclk = 1'b0;
    reg          rst_n = 1'b0;
    reg          presetn = 1'b0;

    wire [255:0] s_axis_tdata  = '0;
    wire [31:0]  s_axis_tkeep  = '0;
    wire         s_axis_tlast  = 1'b0;
    wire [10:0]  s_axis_tuser  = '0;
    wire         s_axis_tvalid = 1'b0;
    wire         m_axis_tready = 1'b1;
    wire         apb_psel      = 1'b0;
    wire         apb_penable   = 1'b0;
    wire         apb_pwrite    = 1'b0;
    wire [15:0]  apb_paddr     = '0;
    wire [31:0]  apb_pwdata    = '0;
    wire         scan_en       = 1'b0;
    wire         test_mode     = 1'b0;
    wire [15:0]  scan_in       = '0;

    wire         s_axis_tready;
    wire [255:0] m_axis_tdata;
    wire [31:0]  m_axis_tkeep;
    wire         m_axis_tlast;
    wire [31:0]  m_axis_tuser;
    wire         m_axis_tvalid;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire [15:0]  scan_out;

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    initial begin
        #(PCLK_OFFSET);
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
    end

    vouzela_fw dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .pclk          (pclk),
        .presetn       (presetn),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tkeep  (s_axis_tkeep),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Resets at their minimum length
    // ========================================================================

    // Each reset is released on a falling edge of its own clock, after
    // exactly four rising edges.
    initial begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n <= 1'b1;
    end

    initial begin
        repeat (RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn <= 1'b1;
    end

    // ========================================================================
    // Sampling
    // ========================================================================

    // Outputs are sampled at mid-cycle of their own clock, from the first
    // falling edge after the release of their own reset.
    int core_samples = 0;
    int apb_samples  = 0;
    int unknowns     = 0;
    int pclk_cycles  = 300;
    int unknown_count [string];

    task automatic sample(input string name, input logic value);
        if ($isunknown(value)) begin
            unknowns++;
            unknown_count[name]++;
            if (unknowns <= REPORT_LIMIT)
                $display("XCHECK UNKNOWN %s=%b at %0.3f ns", name, value, $realtime);
        end
    endtask

    initial begin
        unknown_count["s_axis_tready"] = 0;
        unknown_count["m_axis_tvalid"] = 0;
        unknown_count["m_axis_tlast"]  = 0;
        unknown_count["apb_pready"]    = 0;
        unknown_count["apb_pslverr"]   = 0;
    end

    always @(negedge clk) begin
        if (rst_n === 1'b1) begin
            core_samples++;
            sample("s_axis_tready", s_axis_tready);
            sample("m_axis_tvalid", m_axis_tvalid);
            sample("m_axis_tlast", m_axis_tlast);
        end
    end

    always @(negedge pclk) begin
        if (presetn === 1'b1) begin
            apb_samples++;
            sample("apb_pready", apb_pready);
            sample("apb_pslverr", apb_pslverr);
        end
    end

    // ========================================================================
    // Run length and result
    // ========================================================================

    // A misspelled or unreadable length stops the run with an error, to
    // avoid a silent run of the default length
    function automatic bit read_length();
        string text;
        if (!$value$plusargs("pclk_cycles=%s", text))
            return !$test$plusargs("pclk");
        if (text.len() == 0)
            return 1'b0;
        for (int i = 0; i < text.len(); i++)
            if (text[i] < "0" || text[i] > "9")
                return 1'b0;
        pclk_cycles = text.atoi();
        return pclk_cycles > 0;
    endfunction

    initial begin
        if (!read_length()) begin
            $error("XCHECK no run length: +pclk_cycles=N with N above 0 is needed");
            $finish;
        end
        wait (presetn === 1'b1 && rst_n === 1'b1);
        repeat (pclk_cycles) @(posedge pclk);
        @(negedge pclk);
        #1;
        foreach (unknown_count[name])
            $display("XCHECK COUNT %s %0d", name, unknown_count[name]);
        $display("XCHECK DONE core_cycles=%0d apb_cycles=%0d unknown=%0d", core_samples, apb_samples, unknowns);
        if (apb_samples < pclk_cycles || core_samples < pclk_cycles)
            $error("XCHECK sampled %0d clk and %0d pclk cycles of at least %0d", core_samples, apb_samples,
                   pclk_cycles);
        $finish;
    end

endmodule
