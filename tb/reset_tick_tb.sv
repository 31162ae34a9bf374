// ----------------------------------------------------------------------------
// reset_tick_tb.sv  TIME_PRESCALE and tick length after core resets
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_tick_tb;

    localparam real  PCLK_PERIOD   = 10.0;
    localparam real  PCLK_OFFSET   = 3.3;
    localparam int   RESET_CYCLES  = 4;
    localparam int   APB_TIMEOUT   = 2000;
    localparam int   OFFSET_MIN    = 0;
    localparam int   OFFSET_MAX    = 4;

    localparam bit [15:0] REG_TIME_PRESCALE = 16'h0010;
    localparam bit [15:0] REG_TIME_NOW      = 16'h0018;

    // ========================================================================
    // Clocks, resets and idle inputs
    // ========================================================================

    real         period_ns = 1.176;
    int          ticks     = 160;
    int          written   = 16'h5A5A;
    longint      cycle_limit;

    reg          clk = 1'b0;
    reg          pclk = 1'b0;
    reg          rst_n = 1'b0;
    reg          presetn = 1'b0;

    reg          apb_psel    = 1'b0;
    reg          apb_penable = 1'b0;
    reg          apb_pwrite  = 1'b0;
    reg  [15:0]  apb_paddr   = '0;
    reg  [31:0]  apb_pwdata  = '0;

    wire [255:0] s_axis_tdata  = '0;
    wire [31:0]  s_axis_tkeep  = '0;
    wire         s_axis_tlast  = 1'b0;
    wire [10:0]  s_axis_tuser  = '0;
    wire         s_axis_tvalid = 1'b0;
    wire         m_axis_tready = 1'b1;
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

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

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
    // Core cycles since the end of rst_n
    // ========================================================================

    longint core_cycle = 0;

    always @(posedge clk) begin
        if (rst_n !== 1'b1)
            core_cycle <= 0;
        else
            core_cycle <= core_cycle + 1;
    end

    // ========================================================================
    // Resets and APB accesses
    // ========================================================================

    int errors = 0;

    task automatic fail(input string text);
        errors++;
        $display("RESET_TICK ERROR %s at %0.3f ns", text, $realtime);
    endtask

    // Minimum length, four rising edges with rst_n low
    task automatic core_reset();
        @(negedge clk);
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
    endtask

    // The APB side sees the end of the core reset through two pclk flops,
    // and an access that it starts before then ends with apb_pslverr
    task automatic core_ready();
        repeat (RESET_CYCLES) @(posedge pclk);
    endtask

    // Each access is entered just after a rising pclk edge and starts at
    // once, so back-to-back accesses keep psel high as APB allows. The read
    // data was sampled by the core between the first and the last core
    // cycle given back.
    task automatic apb_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                              output logic [31:0] read_data, output logic error,
                              output longint first, output longint last);
        int waited;

        apb_psel    <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite  <= write;
        apb_paddr   <= address;
        apb_pwdata  <= data;
        first = core_cycle;

        @(posedge pclk);
        apb_penable <= 1'b1;
        waited = 0;
        read_data = 'x;
        error = 1'bx;
        forever begin
            @(posedge pclk);
            if (apb_pready === 1'b1) begin
                read_data = apb_prdata;
                error = apb_pslverr;
                break;
            end
            if (apb_pready !== 1'b0) begin
                fail($sformatf("apb_pready is %b in an access to %04h", apb_pready, address));
                break;
            end
            waited++;
            if (waited > APB_TIMEOUT) begin
                fail($sformatf("no apb_pready in an access to %04h", address));
                break;
            end
        end
        last = core_cycle;
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;

        if (error !== 1'b0)
            fail($sformatf("apb_pslverr %b in an access to %04h", error, address));
    endtask

    task automatic read_register(input bit [15:0] address, output logic [31:0] value,
                                 output longint first, output longint last);
        logic error;
        apb_access(1'b0, address, 32'h0, value, error, first, last);
        if ($isunknown(value))
            fail($sformatf("read of %04h returned %h", address, value));
    endtask

    task automatic write_register(input bit [15:0] address, input bit [31:0] value);
        logic [31:0] unused;
        logic        error;
        longint      first, last;
        apb_access(1'b1, address, value, unused, error, first, last);
    endtask

    // ========================================================================
    // Tick length from the end of rst_n
    // ========================================================================

    // Tick n ends at core cycle n * length + offset, where the offset is the
    // reset synchronizer and the prescaler's first count. The read that last
    // returns n - 1 and the one that first returns n bracket that cycle, and
    // every whole length whose edge falls inside the bracket for some offset
    // is a candidate. The bracket spans two accesses, some 120 core cycles,
    // so over 160 ticks exactly one length fits.
    task automatic measure_tick();
        logic [31:0] now;
        longint      first, last, earlier;
        longint      low, high;
        int          candidates;
        int          length;

        earlier = -1;
        forever begin
            read_register(REG_TIME_NOW, now, first, last);
            if ($isunknown(now))
                return;
            if (now[10:0] >= ticks)
                break;
            earlier = first;
            if (core_cycle > cycle_limit) begin
                fail($sformatf("TIME_NOW reads %0d at core cycle %0d, tick %0d not reached",
                               now[10:0], core_cycle, ticks));
                return;
            end
        end
        if (now[10:0] != ticks || earlier < 0) begin
            fail($sformatf("TIME_NOW jumped to %0d, the tick edge was not bracketed", now[10:0]));
            return;
        end

        candidates = 0;
        length = 0;
        for (longint trial = (earlier - OFFSET_MAX) / ticks; trial <= last / ticks + 1; trial++) begin
            low = trial * ticks + OFFSET_MIN;
            high = trial * ticks + OFFSET_MAX;
            if (high > earlier && low <= last) begin
                candidates++;
                length = int'(trial);
            end
        end
        $display("RESET_TICK TICK ticks=%0d after=%0d by=%0d length=%0d candidates=%0d",
                 ticks, earlier, last, length, candidates);
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        logic [31:0] value;
        longint      first, last;

        void'($value$plusargs("ticks=%d", ticks));
        void'($value$plusargs("written=%d", written));
        cycle_limit = 1200 * longint'(ticks) + 10000;
        void'($value$plusargs("cycle_limit=%d", cycle_limit));
        $display("RESET_TICK START period_ns=%0.3f ticks=%0d written=%0d", period_ns, ticks, written);

        // Power-up resets. rst_n ends four clk cycles after presetn, so that
        // the APB request is low at the core when its reset clears the
        // responder. Netlists start unknown, and only that clears it there.
        repeat (RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_ready();
        read_register(REG_TIME_PRESCALE, value, first, last);
        $display("RESET_TICK PRESCALE reset=1 value=%0d", value);

        // Another value, then rst_n alone
        write_register(REG_TIME_PRESCALE, written);
        read_register(REG_TIME_PRESCALE, value, first, last);
        $display("RESET_TICK WRITTEN value=%0d read=%0d", written, value);
        core_reset();
        core_ready();
        read_register(REG_TIME_PRESCALE, value, first, last);
        $display("RESET_TICK PRESCALE reset=2 value=%0d", value);

        // No write after this reset
        measure_tick();

        $display("RESET_TICK DONE errors=%0d core_cycles=%0d", errors, core_cycle);
        $finish;
    end

endmodule
