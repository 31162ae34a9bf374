// ----------------------------------------------------------------------------
// scan_tie_tb.sv  scan outputs of the RTL held low in every mode
// ----------------------------------------------------------------------------
//
// The specification (section Test) ties the scan outputs low in the RTL; the
// chains that drive them are stitched in the layout. The bench samples
// scan_out at both edges of both clocks, in four states, through the
// power-up resets, functional mode with stream and APB traffic, shift mode
// with random scan inputs and capture cycles, a core and an APB reset in
// test mode, and functional mode again. Every sample must be 0000 exactly:
// an undriven port reads z and a driven one follows scan_in or the logic.
`timescale 1ns/1ps

module scan_tie_tb;

    localparam real  PCLK_PERIOD   = 10.0;
    localparam real  PCLK_OFFSET   = 3.3;
    localparam int   RESET_CYCLES  = 4;
    localparam int   APB_TIMEOUT   = 2000;
    localparam int   REPORT_LIMIT  = 8;
    localparam int   CAPTURE_EVERY = 32;

    localparam bit [15:0] REG_ID            = 16'h0000;
    localparam bit [15:0] REG_CTRL          = 16'h0004;
    localparam bit [15:0] REG_TIME_PRESCALE = 16'h0010;
    localparam bit [15:0] REG_AGE_TIMEOUT   = 16'h0014;
    localparam bit [15:0] REG_MATCH0        = 16'h0100;

    // ========================================================================
    // Clocks, resets and inputs
    // ========================================================================

    real         period_ns    = 1.176;
    int          phase_cycles = 600;
    int          seed         = 1;

    reg          clk = 1'b0;
    reg          pclk = 1'b0;
    reg          rst_n = 1'b0;
    reg          presetn = 1'b0;

    reg          apb_psel    = 1'b0;
    reg          apb_penable = 1'b0;
    reg          apb_pwrite  = 1'b0;
    reg  [15:0]  apb_paddr   = '0;
    reg  [31:0]  apb_pwdata  = '0;

    reg  [255:0] s_axis_tdata  = '0;
    reg  [31:0]  s_axis_tkeep  = '0;
    reg          s_axis_tlast  = 1'b0;
    reg  [10:0]  s_axis_tuser  = '0;
    reg          s_axis_tvalid = 1'b0;
    reg          m_axis_tready = 1'b0;
    reg          scan_en       = 1'b0;
    reg          test_mode     = 1'b0;
    reg  [15:0]  scan_in       = '0;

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

    // Every port connects to the signal of its own name
    vouzela_fw dut (.*);

    // ========================================================================
    // Sampling
    // ========================================================================

    // The phase names the mode that the samples are counted in. Capture is
    // test_mode high with scan_en low for one core cycle inside shift mode.
    string       phase = "reset";
    int          samples [string];
    int          mismatches = 0;
    int          errors = 0;
    longint      scan_in_changes = 0;

    initial begin
        samples["reset"]   = 0;
        samples["func"]    = 0;
        samples["shift"]   = 0;
        samples["capture"] = 0;
        samples["test_reset"] = 0;
    end

    task automatic sample(input string edge_name);
        samples[phase]++;
        if (scan_out !== 16'h0000) begin
            mismatches++;
            if (mismatches <= REPORT_LIMIT)
                $display("SCAN_TIE MISMATCH phase=%s edge=%s scan_out=%b scan_in=%b at %0.3f ns",
                         phase, edge_name, scan_out, scan_in, $realtime);
        end
    endtask

    always @(posedge clk)  sample("clk_rise");
    always @(negedge clk)  sample("clk_fall");
    always @(posedge pclk) sample("pclk_rise");
    always @(negedge pclk) sample("pclk_fall");

    task automatic fail(input string text);
        errors++;
        $display("SCAN_TIE ERROR %s at %0.3f ns", text, $realtime);
    endtask

    // ========================================================================
    // Stream traffic and scan inputs
    // ========================================================================

    // Random beats of frames of one to four beats, each held until it
    // transfers, and a random egress ready. The scan inputs change at every
    // core cycle in every phase.
    bit          traffic = 1'b0;

    function automatic bit [255:0] random_data();
        bit [255:0] value;
        for (int i = 0; i < 8; i++)
            value[32*i +: 32] = $urandom;
        return value;
    endfunction

    longint      beats_in  = 0;
    longint      beats_out = 0;

    always @(posedge clk) begin
        bit [15:0] next_scan;
        if (s_axis_tvalid && s_axis_tready === 1'b1)
            beats_in++;
        if (m_axis_tvalid === 1'b1 && m_axis_tready)
            beats_out++;
        next_scan = $urandom;
        if (next_scan != scan_in)
            scan_in_changes++;
        scan_in <= next_scan;
        m_axis_tready <= traffic && ($urandom_range(3) != 0);
        if (!traffic) begin
            s_axis_tvalid <= 1'b0;
        end else if (!s_axis_tvalid || s_axis_tready === 1'b1) begin
            s_axis_tvalid <= ($urandom_range(3) != 0);
            s_axis_tdata  <= random_data();
            s_axis_tlast  <= ($urandom_range(3) == 0);
            s_axis_tkeep  <= '1;
            s_axis_tuser  <= $urandom;
        end
    end

    // ========================================================================
    // APB accesses
    // ========================================================================

    task automatic apb_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                              output logic [31:0] read_data);
        int waited;

        apb_psel    <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite  <= write;
        apb_paddr   <= address;
        apb_pwdata  <= data;

        @(posedge pclk);
        apb_penable <= 1'b1;
        waited = 0;
        read_data = 'x;
        forever begin
            @(posedge pclk);
            if (apb_pready === 1'b1) begin
                read_data = apb_prdata;
                if (apb_pslverr !== 1'b0)
                    fail($sformatf("apb_pslverr %b in an access to %04h", apb_pslverr, address));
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
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
    endtask

    task automatic write_register(input bit [15:0] address, input bit [31:0] value);
        logic [31:0] unused;
        apb_access(1'b1, address, value, unused);
    endtask

    task automatic read_register(input bit [15:0] address, output logic [31:0] value);
        apb_access(1'b0, address, 32'h0, value);
        if ($isunknown(value))
            fail($sformatf("read of %04h returned %h", address, value));
    endtask

    // ========================================================================
    // Modes
    // ========================================================================

    task automatic core_cycles(input int count);
        repeat (count) @(posedge clk);
        @(negedge clk);
    endtask

    // Functional mode: tables left as they power up, the block enabled with
    // a short tick so that the sweep and aging run, stream traffic, and
    // register reads while the frames pass
    task automatic functional(input int count);
        logic [31:0] value;
        phase = "func";
        traffic = 1'b1;
        write_register(REG_TIME_PRESCALE, 32'd3);
        write_register(REG_AGE_TIMEOUT, 32'd2);
        write_register(REG_MATCH0, 32'h0001_0800);
        write_register(REG_CTRL, 32'h7);
        read_register(REG_ID, value);
        if (value !== 32'h5646_5701)
            fail($sformatf("ID reads %h", value));
        fork
            core_cycles(count);
            repeat (count / 64) read_register(REG_CTRL, value);
        join
        traffic = 1'b0;
    endtask

    // Shift mode with a capture cycle every CAPTURE_EVERY core cycles
    task automatic shift(input int count);
        @(negedge clk);
        test_mode = 1'b1;
        scan_en   = 1'b1;
        phase     = "shift";
        for (int cycle = 1; cycle <= count; cycle++) begin
            @(negedge clk);
            if (cycle % CAPTURE_EVERY == 0) begin
                scan_en = 1'b0;
                phase   = "capture";
            end else begin
                scan_en = 1'b1;
                phase   = "shift";
            end
        end
        scan_en = 1'b1;
        phase   = "shift";
    endtask

    // Resets of RESET_CYCLES pclk cycles, the core's alone or both; in test
    // mode they reach the registers directly
    task automatic reset_pulse(input string name, input bit apb);
        @(negedge clk);
        phase = name;
        rst_n = 1'b0;
        if (apb)
            presetn = 1'b0;
        repeat (RESET_CYCLES) @(posedge pclk);
        @(negedge clk);
        rst_n   = 1'b1;
        presetn = 1'b1;
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        void'($value$plusargs("phase_cycles=%d", phase_cycles));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $display("SCAN_TIE START period_ns=%0.3f phase_cycles=%0d seed=%0d", period_ns, phase_cycles, seed);

        // Power-up resets: rst_n ends four clk cycles after presetn
        repeat (RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (RESET_CYCLES) @(posedge pclk);

        functional(phase_cycles);
        shift(phase_cycles / 2);
        reset_pulse("test_reset", 1'b1);
        shift(phase_cycles / 2);

        // Back to functional mode through a core reset
        @(negedge clk);
        scan_en   = 1'b0;
        test_mode = 1'b0;
        reset_pulse("reset", 1'b0);
        repeat (RESET_CYCLES) @(posedge pclk);
        functional(phase_cycles);

        $display("SCAN_TIE DONE reset=%0d func=%0d shift=%0d capture=%0d test_reset=%0d scan_in_changes=%0d beats_in=%0d beats_out=%0d mismatches=%0d errors=%0d",
                 samples["reset"], samples["func"], samples["shift"], samples["capture"], samples["test_reset"],
                 scan_in_changes, beats_in, beats_out, mismatches, errors);
        $finish;
    end

endmodule
