// ----------------------------------------------------------------------------
// vouzela_fw_tb.sv  self-checking top-level testbench
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module vouzela_fw_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int  TICK_CYCLES   = 850;
    localparam int  TICK_START    = 3;
    localparam int  INGRESS_DEPTH = 65536;
    localparam int  APB_DEPTH     = 16384;
    localparam int  EGRESS_DEPTH  = 16384;
    localparam int  FRAME_DEPTH   = 16384;
    localparam int  BEAT_DEPTH    = 65536;
    localparam int  GROUP_DEPTH   = 65536;
    localparam int  TALLY_DEPTH   = 16384;
    localparam int  MAX_CYCLES    = 2000000;
    localparam int  STUCK_CYCLES  = 60000;
    localparam int  APB_TIMEOUT   = 2000;
    localparam real PCLK_PERIOD   = 10.0;

    // Ingress program
    localparam bit [7:0] S_END          = 8'h00;
    localparam bit [7:0] S_BEAT         = 8'h01;
    localparam bit [7:0] S_IDLE         = 8'h02;
    localparam bit [7:0] S_MARK         = 8'h03;
    localparam bit [7:0] S_WAIT_APB     = 8'h04;
    localparam bit [7:0] S_DRAIN        = 8'h05;
    localparam bit [7:0] S_STALL        = 8'h06;
    localparam bit [7:0] S_CORE_RESET   = 8'h07;
    localparam bit [7:0] S_TICK_BASE    = 8'h08;
    localparam bit [7:0] S_AT_TICK      = 8'h09;
    localparam bit [7:0] S_RANDOM_RESET = 8'h0A;
    localparam bit [7:0] S_RESYNC       = 8'h0B;
    localparam bit [7:0] S_MEASURE      = 8'h0C;
    localparam bit [7:0] S_READY_RANDOM = 8'h0D;
    localparam bit [7:0] S_STRICT_READY = 8'h0E;
    localparam bit [7:0] S_WINDOW       = 8'h0F;

    // APB program
    localparam bit [7:0] A_END          = 8'h00;
    localparam bit [7:0] A_WRITE        = 8'h01;
    localparam bit [7:0] A_READ         = 8'h02;
    localparam bit [7:0] A_ALT          = 8'h03;
    localparam bit [7:0] A_MARK         = 8'h04;
    localparam bit [7:0] A_WAIT_STREAM  = 8'h05;
    localparam bit [7:0] A_IDLE         = 8'h06;
    localparam bit [7:0] A_AT_TICK      = 8'h07;
    localparam bit [7:0] A_TALLY        = 8'h08;
    localparam bit [7:0] A_CAPTURE      = 8'h09;
    localparam bit [7:0] A_COMPARE      = 8'h0A;
    localparam bit [7:0] A_ARM          = 8'h0B;
    localparam bit [7:0] A_RESYNC       = 8'h0C;
    localparam bit [7:0] A_GROUP_CLEAR  = 8'h0D;
    localparam bit [7:0] A_WAIT_RESET   = 8'h0E;
    localparam bit [7:0] A_CLOCK        = 8'h0F;
    localparam bit [7:0] A_NOW_BASE     = 8'h10;
    localparam bit [7:0] A_TEST_MODE    = 8'h11;
    localparam bit [7:0] A_SWEEP        = 8'h12;

    localparam bit [7:0] F_ERROR        = 8'h01;
    localparam bit [7:0] F_TICK_SEEN    = 8'h02;
    localparam bit [7:0] F_TICK_WSTART  = 8'h04;
    localparam bit [7:0] F_TICK_LOW     = 8'h08;
    localparam bit [7:0] F_ANY_ERROR    = 8'h10;
    localparam bit [7:0] F_PHASE_B      = 8'h20;
    localparam bit [7:0] F_DIFFER       = 8'h40;
    localparam bit [7:0] F_CLEAR        = 8'h80;
    localparam bit [7:0] F_DELTA        = 8'h02;
    localparam bit [7:0] F_FROM_RESET   = 8'h04;

    localparam int INJECT_CORE = 1;
    localparam int INJECT_APB  = 2;

    // Egress expectations
    localparam bit [7:0] E_PRESENT_A    = 8'h01;
    localparam bit [7:0] E_PRESENT_B    = 8'h02;
    localparam bit [7:0] E_SWITCH       = 8'h04;
    localparam bit [31:0] E_END_FRAME   = 32'hFFFFFFFF;

    localparam byte GROUP_OPEN = 0;
    localparam byte GROUP_A    = 1;
    localparam byte GROUP_B    = 2;

    // ========================================================================
    // Ports and design
    // ========================================================================

    reg          clk = 1'b0;
    reg          pclk = 1'b0;
    reg          rst_n = 1'b0;
    reg          presetn = 1'b0;

    reg  [255:0] s_axis_tdata = '0;
    reg  [31:0]  s_axis_tkeep = '0;
    reg          s_axis_tlast = 1'b0;
    reg  [10:0]  s_axis_tuser = '0;
    reg          s_axis_tvalid = 1'b0;
    wire         s_axis_tready;

    wire [255:0] m_axis_tdata;
    wire [31:0]  m_axis_tkeep;
    wire         m_axis_tlast;
    wire [31:0]  m_axis_tuser;
    wire         m_axis_tvalid;
    reg          m_axis_tready = 1'b0;

    reg          apb_psel = 1'b0;
    reg          apb_penable = 1'b0;
    reg          apb_pwrite = 1'b0;
    reg  [15:0]  apb_paddr = '0;
    reg  [31:0]  apb_pwdata = '0;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;

    reg          test_mode = 1'b0;
    wire [15:0]  scan_out;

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
        .scan_en       (1'b0),
        .test_mode     (test_mode),
        .scan_in       (16'h0000),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Run set-up
    // ========================================================================

    // The parse window and fixed delay of the design as the model has them
    int    window_beats = 5;
    int    delay = 19;

    string test_name = "";
    string case_folder;
    string case_dir;
    real   period_ns = 1.176;
    real   core_period = 1.176;
    int    seed = 1;
    bit    below_minimum = 1'b0;
    int    core_reset_cycles = 4;
    int    apb_reset_cycles = 4;
    bit    trace = 1'b0;
    bit    loaded = 1'b0;
    bit    configured = 1'b0;
    string setup_error = "";

    // Counts that the generator wrote beside the cases
    int    written_ingress_records = -1;
    int    written_frames = -1;
    int    written_beats = -1;
    int    written_apb_records = -1;
    int    written_apb_operations = -1;
    int    written_apb_reads = -1;
    int    written_apb_reads_optional = -1;
    int    written_egress_frames = -1;
    int    written_egress_optional = -1;
    int    written_resets = -1;
    int    ingress_records = 0;
    int    apb_records = 0;
    int    egress_frames = 0;

    reg [343:0] ingress_mem [0:INGRESS_DEPTH-1];
    reg [159:0] apb_mem     [0:APB_DEPTH-1];
    reg [119:0] egress_mem  [0:EGRESS_DEPTH-1];

    // Beat and frame index of the ingress program
    int record_beat      [INGRESS_DEPTH];
    int beat_record      [BEAT_DEPTH];
    int beat_frame       [BEAT_DEPTH];
    int frame_first_beat [FRAME_DEPTH];
    int frame_beats      [FRAME_DEPTH];
    int beat_count;
    int frame_count;

    // Run-time bookkeeping per beat and frame
    longint beat_accept   [BEAT_DEPTH];
    bit     window_ok     [FRAME_DEPTH];
    bit     frame_measure [FRAME_DEPTH];

    byte    group_state   [GROUP_DEPTH];

    function automatic bit is_number(input string text, input bit fraction);
        int dots;
        dots = 0;
        if (text.len() == 0)
            return 1'b0;
        for (int i = 0; i < text.len(); i++) begin
            if (fraction && text[i] == "." && dots == 0)
                dots++;
            else if (text[i] < "0" || text[i] > "9")
                return 1'b0;
        end
        return 1'b1;
    endfunction

    // Reset lengths below the minimum of 4 are accepted only with
    // +below_minimum, for the power-up reset study outside sign-off.
    // A plusarg that starts with a known name but does not parse stops the
    // run at load, to avoid a silent fall-back to the default. The blocks
    // that need plusargs at time 0 each call this first, because their
    // order is free.
    function automatic void configure();
        string text;
        if (configured)
            return;
        configured = 1'b1;

        if (!$value$plusargs("test=%s", test_name) || test_name == "")
            setup_error = "no +test=RUN given";

        if ($value$plusargs("period_ns=%s", text)) begin
            if (is_number(text, 1'b1) && text.atoreal() > 0.0)
                period_ns = text.atoreal();
            else
                setup_error = {"+period_ns=", text, " is not a period"};
        end else if ($test$plusargs("period")) begin
            setup_error = "a +period plusarg other than +period_ns=NS";
        end
        core_period = period_ns;

        if ($value$plusargs("seed=%s", text)) begin
            if (is_number(text, 1'b0))
                seed = text.atoi();
            else
                setup_error = {"+seed=", text, " is not a number"};
        end else if ($test$plusargs("seed")) begin
            setup_error = "a +seed plusarg other than +seed=N";
        end

        below_minimum = $test$plusargs("below_minimum");
        if ($value$plusargs("core_reset_cycles=%s", text)) begin
            if (is_number(text, 1'b0) && (text.atoi() >= 4 || (text.atoi() >= 1 && below_minimum)))
                core_reset_cycles = text.atoi();
            else
                setup_error = {"+core_reset_cycles=", text,
                               " is not a count of 4 or more, or of 1 or more with +below_minimum"};
        end else if ($test$plusargs("core_reset")) begin
            setup_error = "a +core_reset plusarg other than +core_reset_cycles=N";
        end

        if ($value$plusargs("apb_reset_cycles=%s", text)) begin
            if (is_number(text, 1'b0) && (text.atoi() >= 4 || (text.atoi() >= 1 && below_minimum)))
                apb_reset_cycles = text.atoi();
            else
                setup_error = {"+apb_reset_cycles=", text,
                               " is not a count of 4 or more, or of 1 or more with +below_minimum"};
        end else if ($test$plusargs("apb_reset")) begin
            setup_error = "a +apb_reset plusarg other than +apb_reset_cycles=N";
        end

        trace = $test$plusargs("trace");
    endfunction

    // ========================================================================
    // Bookkeeping
    // ========================================================================

    longint cycle = 0;
    longint core_cycle = 0;
    longint last_progress = 0;
    int     tick_base = 0;

    // Stream marks between the two programs
    int     stream_mark = 0;
    int     apb_mark = 0;
    bit     stream_done = 1'b0;
    bit     apb_done = 1'b0;
    bit     finished = 1'b0;

    int     tally_code  [TALLY_DEPTH];
    longint tally_cycle [TALLY_DEPTH];
    int     tally_count = 0;
    longint clear_first [8];
    longint clear_last  [8];

    int     source_pointer = 0;
    bit     source_valid = 1'b0;
    int     source_beat = 0;
    int     source_wait = -1;
    bit     source_in_frame = 1'b0;
    int     source_frame = -1;
    int     frames_sent = 0;
    longint last_accept = 0;
    bit     strict_ready = 1'b0;
    bit     measure_on = 1'b0;
    bit     random_reset_armed = 1'b0;
    longint random_reset_cycle = 0;
    int     reset_floor = 0;
    bit     reset_floor_open = 1'b0;
    longint wait_until = 0;

    // Egress stalls
    longint stall_start = -1;
    longint stall_end = -1;
    int     stall_length = 0;
    int     random_stall_chance = 0;
    int     random_stall_longest = 0;
    longint random_stall_end = 0;
    int     previous_stall = -1;
    int     ready_low_since_stall = 0;
    longint ready_low_total = 0;
    longint stall_cycles_total = 0;
    longint last_ready_low = 0;

    int     sink_pointer = 0;
    bit     sink_in_frame = 1'b0;
    int     sink_frame = 0;
    int     sink_beat = 0;
    bit [31:0] sink_tuser = '0;
    int     frames_received = 0;
    int     latency_max = 0;
    int     beats_on_time = 0;
    int     beats_late = 0;
    int     measured_frames = 0;
    longint measure_first = 0;
    longint measure_last = 0;
    real    measure_start_ns = 0.0;
    real    measure_end_ns = 0.0;

    logic         previous_valid = 1'b0;
    bit           previous_ready = 1'b0;
    logic [255:0] previous_data = '0;
    logic [31:0]  previous_keep = '0;
    logic         previous_last = 1'b0;
    logic [31:0]  previous_user = '0;
    int           frames_absent = 0;
    int           frames_lost = 0;

    int     apb_pointer = 0;
    bit     apb_armed = 1'b0;
    longint access_start = 0;
    longint access_end = 0;
    int     apb_accesses = 0;
    int     alternative_hits [4];
    bit [31:0] capture_value [16];
    longint capture_start [16];
    longint capture_end   [16];
    longint core_release = 0;

    // ========================================================================
    // Errors
    // ========================================================================

    int    errors = 0;
    string first_error = "";

    // Nothing is printed after the verdict, which must stay the last line
    task automatic fail(input string message);
        if (finished)
            return;
        errors++;
        $display("ERROR %0.3f ns: %s", $realtime, message);
        if (errors == 1)
            first_error = message;
        if (errors >= 10) begin
            report();
            finished = 1'b1;
            $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
            $finish;
        end
    endtask

    // A run that cannot start or cannot be judged ends here, with its cause
    task automatic stop_run(input string cause);
        if (finished)
            return;
        errors++;
        finished = 1'b1;
        $display("BENCH FAIL %s: %s", test_name == "" ? "(no run)" : test_name, cause);
        $finish;
    endtask

    // ========================================================================
    // Random numbers
    // ========================================================================

    // A bench-owned generator keeps the stimulus the same in every simulator
    // and gate-level start state.
    bit [63:0] random_state = 64'h9E3779B97F4A7C15;

    function automatic bit [63:0] next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state;
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================

    // The APB program may slow the core clock for a phase without traffic
    initial begin : clock_core
        configure();
        #(core_period / 2.0);
        forever begin
            clk = 1'b1;
            #(core_period / 2.0);
            clk = 1'b0;
            #(core_period / 2.0);
        end
    end

    initial begin : clock_apb
        #3.3;
        forever begin
            pclk = 1'b1;
            #(PCLK_PERIOD / 2.0);
            pclk = 1'b0;
            #(PCLK_PERIOD / 2.0);
        end
    end

    // ========================================================================
    // Load
    // ========================================================================

    // $readmemh of a missing file may only warn, so each file is opened first
    function automatic string file_problem(input string name);
        int fd;
        int first;
        fd = $fopen({case_dir, name}, "r");
        if (fd == 0)
            return {"cannot open ", case_dir, name};
        first = $fgetc(fd);
        $fclose(fd);
        if (first < 0)
            return {case_dir, name, " is empty"};
        return "";
    endfunction

    function automatic bit folder_exists(input string path);
        int fd;
        fd = $fopen(path, "r");
        if (fd == 0)
            return 1'b0;
        $fclose(fd);
        return 1'b1;
    endfunction

    function automatic string read_counts();
        int    fd;
        int    value;
        string line;
        string name;
        string problem;

        problem = file_problem("counts.txt");
        if (problem != "")
            return problem;
        fd = $fopen({case_dir, "counts.txt"}, "r");
        while ($fgets(line, fd) > 0) begin
            if (line.len() < 2 || line.substr(0, 1) == "//")
                continue;
            if ($sscanf(line, "%s %d", name, value) != 2 || value < 0) begin
                $fclose(fd);
                return {"unread line in counts.txt: ", line};
            end
            case (name)
                "ingress_records":    written_ingress_records = value;
                "frames":             written_frames = value;
                "beats":              written_beats = value;
                "apb_records":        written_apb_records = value;
                "apb_operations":     written_apb_operations = value;
                "apb_reads":          written_apb_reads = value;
                "apb_reads_optional": written_apb_reads_optional = value;
                "egress_frames":      written_egress_frames = value;
                "egress_optional":    written_egress_optional = value;
                "resets":             written_resets = value;
                default: begin
                    $fclose(fd);
                    return {"unknown count in counts.txt: ", name};
                end
            endcase
        end
        $fclose(fd);
        if (written_ingress_records < 0 || written_frames < 0 || written_beats < 0 ||
            written_apb_records < 0 || written_apb_operations < 0 || written_apb_reads < 0 ||
            written_apb_reads_optional < 0 || written_egress_frames < 0 ||
            written_egress_optional < 0 || written_resets < 0)
            return "counts.txt lacks a count";
        return "";
    endfunction

    function automatic string count_problem(input string what, input int seen, input int written);
        if (seen == written)
            return "";
        return $sformatf("%s %0d, the generator wrote %0d", what, seen, written);
    endfunction

    // Memories start all ones, which no record can be, so that the records
    // loaded can be counted
    task automatic load_run();
        int    record;
        bit    in_frame;
        bit    [7:0] op;
        string problem;

        configure();
        random_state = random_state ^ 64'(seed) * 64'h2545F4914F6CDD1D;
        case_folder = {"tests/cases/", test_name};
        case_dir = {case_folder, "/"};
        $display("run %s, clk period %0.3f ns, seed %0d, power-up reset %0d clk and %0d pclk cycles",
                 test_name, period_ns, seed, core_reset_cycles, apb_reset_cycles);
        if (setup_error != "") begin
            stop_run(setup_error);
            return;
        end

        if (!folder_exists(case_folder)) begin
            stop_run({"no case folder ", case_dir});
            return;
        end
        problem = file_problem("ingress.hex");
        if (problem == "")
            problem = file_problem("apb.hex");
        if (problem == "")
            problem = file_problem("egress.hex");
        if (problem == "")
            problem = read_counts();
        if (problem != "") begin
            stop_run(problem);
            return;
        end

        for (int i = 0; i < INGRESS_DEPTH; i++)
            ingress_mem[i] = '1;
        for (int i = 0; i < APB_DEPTH; i++)
            apb_mem[i] = '1;
        for (int i = 0; i < EGRESS_DEPTH; i++)
            egress_mem[i] = '1;
        for (int i = 0; i < GROUP_DEPTH; i++)
            group_state[i] = GROUP_OPEN;
        for (int code = 0; code < 8; code++) begin
            clear_first[code] = 0;
            clear_last[code] = 0;
        end
        for (int i = 0; i < 4; i++)
            alternative_hits[i] = 0;
        $readmemh({case_dir, "ingress.hex"}, ingress_mem);
        $readmemh({case_dir, "apb.hex"}, apb_mem);
        $readmemh({case_dir, "egress.hex"}, egress_mem);

        // Records loaded
        while (ingress_records < INGRESS_DEPTH && ingress_mem[ingress_records] != '1)
            ingress_records++;
        while (apb_records < APB_DEPTH && apb_mem[apb_records] != '1)
            apb_records++;
        while (egress_frames < EGRESS_DEPTH && egress_mem[egress_frames] != '1 &&
               entry_frame(egress_frames) != int'(E_END_FRAME))
            egress_frames++;
        problem = count_problem("ingress records loaded", ingress_records, written_ingress_records);
        if (problem == "")
            problem = count_problem("APB records loaded", apb_records, written_apb_records);
        if (problem == "" && (apb_records == 0 || apb_mem[apb_records - 1][7:0] != A_END))
            problem = "APB program has no end record";
        for (record = 0; problem == "" && record < apb_records - 1; record++)
            if (apb_mem[record][7:0] == A_END)
                problem = $sformatf("APB program ends at record %0d of %0d", record, apb_records);

        // A read record with mask 0 would match any data, so only a read
        // that expects apb_pslverr may have one
        for (record = 0; problem == "" && record < apb_records; record++) begin
            op = apb_mem[record][7:0];
            if ((op == A_READ || op == A_ALT || op == A_CAPTURE || op == A_COMPARE) &&
                apb_mem[record][127:96] == 32'h0 && (apb_mem[record][15:8] & F_ERROR) == 0)
                problem = $sformatf("APB record %0d reads with mask 0", record);
        end
        if (problem == "" && egress_mem[egress_frames] == '1)
            problem = "egress list has no end record";
        if (problem == "")
            problem = count_problem("egress frames loaded", egress_frames, written_egress_frames);
        if (problem != "") begin
            stop_run(problem);
            return;
        end

        // Index beats by frame
        beat_count = 0;
        frame_count = 0;
        in_frame = 1'b0;
        for (record = 0; record < ingress_records; record++) begin
            op = ingress_mem[record][7:0];
            record_beat[record] = -1;
            if (op == S_END)
                break;
            if (op == S_CORE_RESET || op == S_RESYNC)
                in_frame = 1'b0;
            if (op == S_WINDOW) begin
                window_beats = int'(ingress_mem[record][39:8]);
                delay = 14 + window_beats;
            end
            if (op == S_BEAT) begin
                if (!in_frame) begin
                    frame_first_beat[frame_count] = beat_count;
                    frame_beats[frame_count] = 0;
                    window_ok[frame_count] = 1'b1;
                    frame_measure[frame_count] = 1'b0;
                    frame_count++;
                    in_frame = 1'b1;
                end
                record_beat[record] = beat_count;
                beat_record[beat_count] = record;
                beat_frame[beat_count] = frame_count - 1;
                beat_accept[beat_count] = -1;
                frame_beats[frame_count - 1]++;
                beat_count++;
                if (ingress_mem[record][40])
                    in_frame = 1'b0;
            end
        end
        $display("ingress %0d frames, %0d beats, parse window %0d beats, delay %0d cycles",
                 frame_count, beat_count, window_beats, delay);
        if (record >= ingress_records)
            problem = "ingress program has no end record";
        else if (record != ingress_records - 1)
            problem = $sformatf("ingress program ends at record %0d of %0d", record, ingress_records);
        if (problem == "")
            problem = count_problem("ingress frames indexed", frame_count, written_frames);
        if (problem == "")
            problem = count_problem("ingress beats indexed", beat_count, written_beats);
        if (problem != "") begin
            stop_run(problem);
            return;
        end
    endtask

    initial begin : load
        load_run();
        if (!finished)
            loaded = 1'b1;
    end

    // ========================================================================
    // Resets
    // ========================================================================

    bit     reset_request = 1'b0;
    bit     reset_busy = 1'b0;
    bit     request_core;
    bit     request_apb;
    int     request_core_delay;
    int     request_core_length;
    int     request_apb_delay;
    int     request_apb_length;
    real    request_phase;
    bit     request_random;

    longint reset_assert_cycle = 0;
    bit     core_reset_seen = 1'b0;
    bit     apb_reset_external = 1'b0;
    bit     random_reset_hit = 1'b0;
    int     resets_done = 0;

    task automatic ask_reset(input bit core, input int core_delay, input int core_length,
                             input bit apb, input int apb_delay, input int apb_length,
                             input real phase, input bit random_cut);
        if (reset_busy) begin
            fail("reset requested while another is in progress");
            return;
        end
        reset_busy = 1'b1;
        request_core = core;
        request_apb = apb;
        request_core_delay = core_delay;
        request_core_length = core_length;
        request_apb_delay = apb_delay;
        request_apb_length = apb_length;
        request_phase = phase;
        request_random = random_cut;
        reset_request = 1'b1;
    endtask

    task automatic assert_core_reset();
        rst_n = 1'b0;
        #0.001;
        if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
            fail($sformatf("handshake outputs high after rst_n fell (s_axis_tready %b, m_axis_tvalid %b)",
                           s_axis_tready, m_axis_tvalid));
    endtask

    task automatic assert_apb_reset();
        presetn = 1'b0;
        #0.001;
        if (apb_pready !== 1'b0)
            fail("apb_pready high after presetn fell");
    endtask

    initial begin : reset_control
        bit  core;
        bit  apb;
        int  core_delay;
        int  core_length;
        int  apb_delay;
        int  apb_length;
        real phase;
        bit  random_cut;

        // Power-on reset of both domains, at their minimum length by default
        configure();
        rst_n = 1'b0;
        presetn = 1'b0;
        fork
            begin
                repeat (core_reset_cycles) @(posedge clk);
                #(period_ns / 4.0);
                rst_n = 1'b1;
            end
            begin
                repeat (apb_reset_cycles) @(posedge pclk);
                #1.0;
                presetn = 1'b1;
            end
        join

        forever begin
            wait (reset_request);
            reset_request = 1'b0;
            core = request_core;
            apb = request_apb;
            core_delay = request_core_delay;
            core_length = request_core_length;
            apb_delay = request_apb_delay;
            apb_length = request_apb_length;
            phase = request_phase;
            random_cut = request_random;
            if (core && apb && core_delay == 0 && apb_delay == 0) begin
                #(phase);
                if (random_cut)
                    random_reset_hit = 1'b1;
                apb_reset_external = 1'b1;
                fork
                    assert_core_reset();
                    assert_apb_reset();
                join
                fork
                    begin
                        repeat (core_length) @(posedge clk);
                        #(period_ns / 4.0);
                        rst_n = 1'b1;
                    end
                    begin
                        repeat (apb_length) @(posedge pclk);
                        #1.0;
                        presetn = 1'b1;
                    end
                join
            end else if (core) begin
                repeat (core_delay) @(posedge clk);
                #(phase);
                assert_core_reset();
                repeat (core_length) @(posedge clk);
                #(period_ns / 4.0);
                rst_n = 1'b1;
            end else if (apb) begin
                repeat (apb_delay) @(posedge pclk);
                #2.5;
                assert_apb_reset();
                repeat (apb_length) @(posedge pclk);
                #1.0;
                presetn = 1'b1;
            end
            resets_done++;
            reset_busy = 1'b0;
        end
    end

    // ========================================================================
    // Core clock bookkeeping
    // ========================================================================

    function automatic longint tick_start(input int tick);
        return longint'(tick) * TICK_CYCLES + TICK_START;
    endfunction

    // ========================================================================
    // Verdict tallies for counters read during traffic
    // ========================================================================

    function automatic void tally(input int code, input longint when);
        if (tally_count < TALLY_DEPTH) begin
            tally_code[tally_count] = code;
            tally_cycle[tally_count] = when;
            tally_count++;
        end
    endfunction

    // ========================================================================
    // Stream source
    // ========================================================================

    function automatic bit [7:0] record_op(input int record);
        return ingress_mem[record][7:0];
    endfunction

    function automatic bit [31:0] record_arg(input int record);
        return ingress_mem[record][39:8];
    endfunction

    function automatic void skip_to_resync();
        while (record_op(source_pointer) != S_RESYNC && record_op(source_pointer) != S_END)
            source_pointer++;
        source_wait = -1;
        source_in_frame = 1'b0;
    endfunction

    function automatic void skip_cut_frame();
        while (record_op(source_pointer) == S_BEAT && record_beat[source_pointer] >= 0 &&
               beat_frame[record_beat[source_pointer]] == source_frame)
            source_pointer++;
        source_in_frame = 1'b0;
    endfunction

    function automatic bit egress_idle();
        return !m_axis_tvalid && !sink_in_frame && cycle >= stall_end && cycle >= random_stall_end;
    endfunction

    // One step of the ingress program at a clk edge. Returns with a beat on
    // the bus, or blocked, or at the end.
    task automatic source_advance();
        bit [7:0]  op;
        bit [31:0] arg;
        int        guard;

        guard = 0;
        while (!source_valid && !stream_done && guard < 4096) begin
            guard++;
            op = record_op(source_pointer);
            arg = record_arg(source_pointer);
            case (op)
                S_END: begin
                    stream_done = 1'b1;
                end
                S_BEAT: begin
                    if (source_wait < 0)
                        source_wait = int'(arg[15:0]);
                    if (source_wait > 0) begin
                        source_wait--;
                        return;
                    end
                    source_wait = -1;
                    source_valid = 1'b1;
                    source_beat = record_beat[source_pointer];
                    if (beat_frame[source_beat] != source_frame || !source_in_frame) begin
                        source_frame = beat_frame[source_beat];
                        source_in_frame = 1'b1;
                        if (reset_floor_open) begin
                            reset_floor = source_frame;
                            reset_floor_open = 1'b0;
                        end
                    end
                    source_pointer++;
                end
                S_IDLE: begin
                    if (source_wait < 0)
                        source_wait = int'(arg);
                    if (source_wait > 0) begin
                        source_wait--;
                        return;
                    end
                    source_wait = -1;
                    source_pointer++;
                end
                S_MARK: begin
                    stream_mark = int'(arg);
                    source_pointer++;
                end
                S_WAIT_APB: begin
                    if (apb_mark < int'(arg))
                        return;
                    source_pointer++;
                end
                S_DRAIN: begin
                    if (cycle - last_accept < delay + 24 || !egress_idle() || reset_busy)
                        return;
                    sink_flush(frames_sent);
                    source_pointer++;
                end
                S_STALL: begin
                    if (cycle < stall_end)
                        fail("egress stall programmed over another");
                    stall_start = cycle + 1 + longint'(arg[31:16]);
                    stall_length = int'(arg[15:0]);
                    stall_end = stall_start + stall_length;
                    source_pointer++;
                end
                S_CORE_RESET: begin
                    ask_reset(1'b1, 0, int'(arg[15:0]), arg[31:24] != 0, 0,
                              int'(arg[31:24]), period_ns * real'(arg[23:16]) / 256.0, 1'b0);
                    source_in_frame = 1'b0;
                    source_pointer++;
                end
                S_TICK_BASE: begin
                    tick_base = int'((core_cycle - TICK_START) / TICK_CYCLES) + int'(arg);
                    source_pointer++;
                end
                S_AT_TICK: begin
                    if (source_wait < 0) begin
                        wait_until = tick_start(tick_base + int'(arg[31:16])) + longint'(arg[15:0]);
                        if (core_cycle > wait_until)
                            fail($sformatf("stream reached tick %0d offset %0d late (cycle %0d, due %0d)",
                                           arg[31:16], arg[15:0], core_cycle, wait_until));
                        source_wait = 0;
                    end
                    if (core_cycle < wait_until)
                        return;
                    source_wait = -1;
                    source_pointer++;
                end
                S_RANDOM_RESET: begin
                    random_reset_armed = 1'b1;
                    random_reset_cycle = cycle + longint'(arg[15:0]) +
                                         longint'(next_random() % (64'(arg[31:16]) + 1));
                    source_pointer++;
                end
                S_RESYNC: begin
                    if (random_reset_armed || reset_busy)
                        return;
                    source_pointer++;
                end
                S_MEASURE: begin
                    measure_on = arg[0];
                    if (arg[0])
                        measure_start_ns = $realtime;
                    else
                        measure_end_ns = $realtime;
                    source_pointer++;
                end
                S_READY_RANDOM: begin
                    previous_stall = -1;
                    random_stall_chance = int'(arg[7:0]);
                    random_stall_longest = int'(arg[15:8]);
                    source_pointer++;
                end
                S_STRICT_READY: begin
                    strict_ready = arg[0];
                    source_pointer++;
                end
                S_WINDOW: begin
                    source_pointer++;
                end
                default: begin
                    fail($sformatf("unknown ingress op %02h at record %0d", op, source_pointer));
                    source_pointer++;
                end
            endcase
            last_progress = cycle;
        end
    endtask

    task automatic source_edge();
        int frame;
        int first;
        bit [343:0] record;
        bit [63:0]  noise;

        // Beat transfer at this edge
        if (source_valid && s_axis_tready === 1'b1) begin
            beat_accept[source_beat] = cycle;
            last_accept = cycle;
            last_progress = cycle;
            frame = beat_frame[source_beat];
            first = frame_first_beat[frame];
            if (source_beat == first) begin
                frame_measure[frame] = measure_on;
                if (trace)
                    $display("%0d: ingress frame %0d starts", cycle, frame);
            end
            else if (source_beat - first < window_beats &&
                     beat_accept[source_beat - 1] != cycle - 1)
                window_ok[frame] = 1'b0;
            if (ingress_mem[beat_record[source_beat]][40]) begin
                frames_sent = frame + 1;
                source_in_frame = 1'b0;
                if (frame_beats[frame] == 1)
                    tally(6, cycle + 1);
            end
            source_valid = 1'b0;
        end

        // Random reset of both domains
        if (random_reset_armed && cycle >= random_reset_cycle && !reset_busy) begin
            random_reset_armed = 1'b0;
            ask_reset(1'b1, 0, 4, 1'b1, 0, 4, period_ns * real'(next_random() % 256) / 256.0, 1'b1);
        end

        // Reset seen: a frame cut on ingress is not resumed
        if (!rst_n && !core_reset_seen) begin
            core_reset_seen = 1'b1;
            reset_assert_cycle = cycle;
            reset_floor_open = 1'b1;
            if (source_in_frame || source_valid) begin
                if (source_valid && source_beat == frame_first_beat[beat_frame[source_beat]]) begin
                    // A first beat on the bus is simply offered again
                    source_pointer = beat_record[source_beat];
                    source_in_frame = 1'b0;
                end else begin
                    skip_cut_frame();
                end
                source_valid = 1'b0;
                source_wait = -1;
            end
            for (int code = 0; code < 8; code++) begin
                clear_first[code] = cycle;
                clear_last[code] = cycle;
            end
        end
        if (rst_n)
            core_reset_seen = 1'b0;
        if (random_reset_hit) begin
            random_reset_hit = 1'b0;
            source_valid = 1'b0;
            skip_to_resync();
        end

        if (!source_valid)
            source_advance();

        // Drive the bus, with noise while tvalid is low
        if (source_valid) begin
            record = ingress_mem[beat_record[source_beat]];
            s_axis_tdata <= record[343:88];
            s_axis_tkeep <= record[87:56];
            s_axis_tuser <= record[54:44];
            s_axis_tlast <= record[40];
            s_axis_tvalid <= 1'b1;
        end else begin
            s_axis_tdata <= {next_random(), next_random(), next_random(), next_random()};
            noise = next_random();
            s_axis_tkeep <= noise[31:0];
            s_axis_tuser <= noise[42:32];
            s_axis_tlast <= noise[63];
            s_axis_tvalid <= 1'b0;
        end
    endtask

    // ========================================================================
    // Egress sink
    // ========================================================================

    function automatic int entry_frame(input int entry);
        return int'(egress_mem[entry][31:0]);
    endfunction

    // Lost by a reset: the frame must not have been due before it
    task automatic check_lost(input int frame);
        int last_beat;
        frames_lost++;
        if (frame >= frame_count) begin
            fail($sformatf("egress entry of frame %0d beyond the %0d frames sent", frame, frame_count));
            return;
        end
        last_beat = frame_first_beat[frame] + frame_beats[frame] - 1;
        if (beat_accept[last_beat] >= 0 && window_ok[frame] &&
            beat_accept[frame_first_beat[frame]] > last_ready_low &&
            beat_accept[last_beat] + delay + 2 < reset_assert_cycle)
            fail($sformatf("frame %0d was due before the reset at cycle %0d but never left",
                           frame, reset_assert_cycle));
    endtask

    // An expectation that the egress did not show here must be one that may
    // be absent. Returns 0 when it must be present.
    function automatic bit pass_absent(input int entry);
        bit [15:0] group;
        bit [7:0]  flags;
        bit        allow_a;
        bit        allow_b;
        bit        absent_a;
        bit        absent_b;
        group = egress_mem[entry][47:32];
        flags = egress_mem[entry][55:48];
        allow_a = group == 0 || group_state[group] != GROUP_B;
        allow_b = group != 0 && ((flags & E_SWITCH) != 0 || group_state[group] != GROUP_A);
        absent_a = allow_a && (flags & E_PRESENT_A) == 0;
        absent_b = allow_b && (flags & E_PRESENT_B) == 0;
        if (!absent_a && !absent_b)
            return 1'b0;
        if (group != 0 && group_state[group] == GROUP_OPEN) begin
            if (absent_b && !absent_a)
                group_state[group] = GROUP_B;
            else if (absent_a && !absent_b && (flags & E_SWITCH) == 0)
                group_state[group] = GROUP_A;
        end
        return 1'b1;
    endfunction

    task automatic sink_flush(input int before_frame);
        int frame;
        forever begin
            frame = entry_frame(sink_pointer);
            if (frame == int'(E_END_FRAME) || frame >= before_frame)
                return;
            if (frame < reset_floor) begin
                check_lost(frame);
            end else if (!pass_absent(sink_pointer)) begin
                fail($sformatf("frame %0d with tuser %08h did not leave on egress",
                               frame, egress_mem[sink_pointer][87:56]));
            end else begin
                frames_absent++;
            end
            sink_pointer++;
        end
    endtask

    // First beat of an egress frame: find its expectation
    task automatic sink_start_frame();
        int        frame;
        int        beat;
        bit [15:0] group;
        bit [7:0]  flags;
        bit [31:0] tuser_a;
        bit [31:0] tuser_b;
        bit        allow_a;
        bit        allow_b;
        bit        same;
        bit [343:0] record;

        forever begin
            frame = entry_frame(sink_pointer);
            if (frame == int'(E_END_FRAME)) begin
                fail($sformatf("egress frame with tuser %08h beyond the expected frames", m_axis_tuser));
                sink_frame = -1;
                return;
            end
            if (frame < reset_floor && !reset_floor_open) begin
                check_lost(frame);
                sink_pointer++;
                continue;
            end
            group = egress_mem[sink_pointer][47:32];
            flags = egress_mem[sink_pointer][55:48];
            tuser_a = egress_mem[sink_pointer][87:56];
            tuser_b = egress_mem[sink_pointer][119:88];
            allow_a = group == 0 || group_state[group] != GROUP_B;
            allow_b = group != 0 && ((flags & E_SWITCH) != 0 || group_state[group] != GROUP_A);
            beat = frame_first_beat[frame];
            record = ingress_mem[beat_record[beat]];
            same = beat_accept[beat] >= 0 &&
                   m_axis_tdata === record[343:88] && m_axis_tkeep === record[87:56] &&
                   m_axis_tuser[10:0] === record[54:44];
            if (same) begin
                if (allow_a && (flags & E_PRESENT_A) != 0 && m_axis_tuser === tuser_a) begin
                    if (group != 0 && (flags & E_SWITCH) == 0)
                        group_state[group] = GROUP_A;
                    sink_tuser = tuser_a;
                end else if (allow_b && (flags & E_PRESENT_B) != 0 && m_axis_tuser === tuser_b) begin
                    group_state[group] = GROUP_B;
                    sink_tuser = tuser_b;
                end else begin
                    if (group != 0)
                        fail($sformatf("frame %0d tuser %08h, expected %08h or %08h",
                                       frame, m_axis_tuser, tuser_a, tuser_b));
                    else
                        fail($sformatf("frame %0d tuser %08h, expected %08h (code %0d, index %0d, tag %0d; got code %0d, index %0d, tag %0d)",
                                       frame, m_axis_tuser, tuser_a, tuser_a[31:29], tuser_a[20:11],
                                       tuser_a[28:21], m_axis_tuser[31:29], m_axis_tuser[20:11],
                                       m_axis_tuser[28:21]));
                    sink_tuser = m_axis_tuser;
                end
                sink_frame = frame;
                sink_pointer++;
                return;
            end
            if (!pass_absent(sink_pointer)) begin
                fail($sformatf("egress frame (tuser %08h, data %h...) where frame %0d with tuser %08h was expected",
                               m_axis_tuser, m_axis_tdata[63:0], frame, tuser_a));
                sink_frame = -1;
                return;
            end
            frames_absent++;
            sink_pointer++;
        end
    endtask

    task automatic sink_edge();
        int         beat;
        int         latency;
        bit [343:0] record;

        if (!rst_n) begin
            sink_in_frame = 1'b0;
            previous_valid = 1'b0;
            return;
        end

        // Egress handshake rules
        if (core_cycle > 2 && $isunknown(m_axis_tvalid))
            fail("m_axis_tvalid unknown after reset");
        if (previous_valid === 1'b1 && !previous_ready && core_cycle > 2) begin
            if (m_axis_tvalid !== 1'b1)
                fail("m_axis_tvalid fell before its beat transferred");
            else if (m_axis_tdata !== previous_data || m_axis_tkeep !== previous_keep ||
                     m_axis_tlast !== previous_last || m_axis_tuser !== previous_user)
                fail("egress beat changed while m_axis_tready was low");
        end
        previous_valid = m_axis_tvalid;
        previous_ready = m_axis_tready;
        previous_data = m_axis_tdata;
        previous_keep = m_axis_tkeep;
        previous_last = m_axis_tlast;
        previous_user = m_axis_tuser;

        if (!(m_axis_tvalid === 1'b1 && m_axis_tready))
            return;
        last_progress = cycle;
        if (trace)
            $display("%0d: egress beat tuser %08h last %b data %h", cycle, m_axis_tuser, m_axis_tlast,
                     m_axis_tdata[31:0]);

        if (!sink_in_frame) begin
            if (trace)
                $display("%0d: egress frame tuser %08h", cycle, m_axis_tuser);
            sink_start_frame();
            sink_in_frame = 1'b1;
            sink_beat = 0;
        end else if (sink_frame >= 0 && m_axis_tuser !== sink_tuser) begin
            fail($sformatf("frame %0d tuser changed within the frame, %08h after %08h",
                           sink_frame, m_axis_tuser, sink_tuser));
        end

        if (sink_frame >= 0) begin
            if (sink_beat >= frame_beats[sink_frame]) begin
                fail($sformatf("frame %0d has more than %0d beats on egress", sink_frame,
                               frame_beats[sink_frame]));
                sink_frame = -1;
            end else begin
                beat = frame_first_beat[sink_frame] + sink_beat;
                record = ingress_mem[beat_record[beat]];
                if (m_axis_tdata !== record[343:88] || m_axis_tkeep !== record[87:56] ||
                    m_axis_tlast !== record[40] || m_axis_tuser !== sink_tuser)
                    fail($sformatf("frame %0d beat %0d differs: data %h keep %08h last %b tuser %08h, expected data %h keep %08h last %b tuser %08h",
                                   sink_frame, sink_beat, m_axis_tdata, m_axis_tkeep, m_axis_tlast,
                                   m_axis_tuser, record[343:88], record[87:56], record[40], sink_tuser));

                // Release time
                latency = int'(cycle - beat_accept[beat]);
                if (latency == delay)
                    beats_on_time++;
                else
                    beats_late++;
                if (latency < delay)
                    fail($sformatf("frame %0d beat %0d left %0d cycles after acceptance, before its due edge",
                                   sink_frame, sink_beat, latency));
                else if (latency != delay && window_ok[sink_frame] &&
                         last_ready_low < beat_accept[beat])
                    fail($sformatf("frame %0d beat %0d left %0d cycles after acceptance, expected %0d",
                                   sink_frame, sink_beat, latency, delay));
                if (sink_beat == 0) begin
                    frames_received++;
                    // Verdict edge: a short frame's window completes at its last beat
                    tally(int'(sink_tuser[31:29]), beat_accept[beat] + 8 +
                          (frame_beats[sink_frame] < window_beats ? frame_beats[sink_frame] : window_beats));
                    if (frame_measure[sink_frame]) begin
                        if (measured_frames == 0)
                            measure_first = cycle;
                        measure_last = cycle;
                        measured_frames++;
                        if (latency > latency_max)
                            latency_max = latency;
                    end
                end
            end
            sink_beat++;
        end
        if (m_axis_tlast !== 1'b0)
            sink_in_frame = 1'b0;
    endtask

    // Egress ready for the next cycle
    task automatic ready_edge();
        bit low;
        if (!m_axis_tready) begin
            last_ready_low = cycle;
            stall_cycles_total++;
        end

        // Per-stall cost in ingress ready
        if (cycle + 1 == stall_start) begin
            if (previous_stall >= 0 && ready_low_since_stall > previous_stall)
                fail($sformatf("egress stall of %0d cycles cost %0d cycles of s_axis_tready",
                               previous_stall, ready_low_since_stall));
            previous_stall = stall_length;
            ready_low_since_stall = 0;
        end
        if (random_stall_chance > 0 && cycle >= random_stall_end && cycle + 1 >= stall_end &&
            int'(next_random() % 256) < random_stall_chance)
            random_stall_end = cycle + 2 + longint'(next_random() % 64'(random_stall_longest));
        low = (cycle + 1 >= stall_start && cycle + 1 < stall_end) || cycle + 1 < random_stall_end;
        m_axis_tready <= !low;
    endtask

    // ========================================================================
    // Core clock process
    // ========================================================================

    task automatic ingress_ready_rules();
        if (!rst_n || core_cycle <= 2) begin
            if (s_axis_tready !== 1'b0)
                fail("s_axis_tready high while the core is in reset");
            if (m_axis_tvalid !== 1'b0)
                fail("m_axis_tvalid high while the core is in reset");
            return;
        end
        if ($isunknown(s_axis_tready))
            fail("s_axis_tready unknown after reset");
        if (core_cycle <= 8 || reset_busy)
            return;
        if (s_axis_tready !== 1'b1) begin
            ready_low_since_stall++;
            ready_low_total++;
            if (strict_ready)
                fail("s_axis_tready low with egress ready and no reset");
        end
    endtask

    always @(posedge clk) begin
        if (loaded && !finished) begin
            cycle = cycle + 1;
            if (rst_n)
                core_cycle = core_cycle + 1;
            else
                core_cycle = 0;
            if (core_cycle == 1)
                core_release = cycle;
            ingress_ready_rules();
            source_edge();
            sink_edge();
            ready_edge();
            if (cycle > MAX_CYCLES)
                fail("run exceeded its cycle budget");
            if (cycle - last_progress > STUCK_CYCLES) begin
                fail($sformatf("no progress for %0d cycles (ingress record %0d op %02h, apb record %0d, sink frame %0d)",
                               STUCK_CYCLES, source_pointer, record_op(source_pointer), apb_pointer,
                               sink_frame));
                last_progress = cycle;
            end
            if (stream_done && apb_done)
                finish_run();
        end
    end

    // ========================================================================
    // APB master
    // ========================================================================

    int operations_done = 0;
    int operations_skipped = 0;
    int reads_checked = 0;
    int reads_excused = 0;

    function automatic bit is_read(input bit [7:0] op);
        return op == A_READ || op == A_TALLY || op == A_CAPTURE || op == A_COMPARE ||
               op == A_SWEEP || op == A_NOW_BASE;
    endfunction

    task automatic apb_transfer(input bit write, input bit [15:0] address, input bit [31:0] data,
                                input int inject_kind, input int inject_delay,
                                output logic [31:0] read_data, output logic error, output bit abandoned);
        int waited;
        longint rise;
        abandoned = 1'b0;
        error = 1'b0;
        read_data = '0;

        if (apb_armed) begin
            @(posedge rst_n);
            @(posedge pclk);
            apb_armed = 1'b0;
        end
        while (!presetn)
            @(posedge pclk);

        // Set-up phase
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= write;
        apb_paddr <= address;
        apb_pwdata <= data;
        access_start = cycle;
        if (inject_kind == INJECT_CORE)
            ask_reset(1'b1, inject_delay, 4, 1'b0, 0, 0, period_ns * 0.3, 1'b0);
        else if (inject_kind == INJECT_APB)
            ask_reset(1'b0, 0, 0, 1'b1, inject_delay, 4, 0.0, 1'b0);

        // Access phase
        @(posedge pclk);
        if (!presetn) begin
            abandoned = 1'b1;
        end else begin
            apb_penable <= 1'b1;
            waited = 0;
            forever begin
                @(posedge pclk);
                if (!presetn) begin
                    abandoned = 1'b1;
                    break;
                end
                if ($isunknown(apb_pready) || (apb_pready === 1'b1 && $isunknown(apb_pslverr)) ||
                    (apb_pready === 1'b1 && !write && $isunknown(apb_prdata))) begin
                    fail($sformatf("APB %s %04h sampled apb_pready %b, apb_pslverr %b, apb_prdata %h",
                                   write ? "write" : "read", address, apb_pready, apb_pslverr, apb_prdata));
                end
                if (apb_pready === 1'b1) begin
                    read_data = apb_prdata;
                    error = apb_pslverr;
                    break;
                end
                waited++;
                if (waited > APB_TIMEOUT) begin
                    fail($sformatf("APB access to %04h got no apb_pready", address));
                    abandoned = 1'b1;
                    break;
                end
            end
        end
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        access_end = cycle;
        apb_accesses++;
        if (trace)
            $display("%0d: APB %s %04h data %08h pslverr %b%s, from cycle %0d", cycle, write ? "write" : "read",
                     address, write ? data : read_data, error, abandoned ? " abandoned" : "", access_start);
        last_progress = cycle;
        // After an injected rst_n the core needs its internal reset to end
        // before the next access can be performed
        if (inject_kind != 0)
            while (reset_busy || !rst_n || core_cycle < 4)
                @(posedge pclk);
        if (abandoned)
            while (!presetn)
                @(posedge pclk);
    endtask

    function automatic bit [31:0] tick_adjust(input bit [31:0] value, input bit [7:0] flags);
        bit [10:0] base;
        base = tick_base[10:0];
        if ((flags & F_TICK_SEEN) != 0)
            value[29:19] = value[29:19] + base;
        if ((flags & F_TICK_WSTART) != 0)
            value[18:8] = value[18:8] + base;
        if ((flags & F_TICK_LOW) != 0)
            value[10:0] = value[10:0] + base;
        return value;
    endfunction

    function automatic bit condition_holds(input bit [15:0] group, input bit [7:0] flags);
        if (group == 0 || group_state[group] == GROUP_OPEN)
            return 1'b1;
        return group_state[group] == (((flags & F_PHASE_B) != 0) ? GROUP_B : GROUP_A);
    endfunction

    // Read data against the alternatives that start at the pointer
    task automatic check_read(input bit [15:0] address, input logic [31:0] value_read);
        int        record;
        int        match_count;
        int        match_record;
        bit [159:0] alt;
        bit [31:0] expected;
        string     wanted;

        match_count = 0;
        match_record = -1;
        wanted = "";
        record = apb_pointer;
        do begin
            alt = apb_mem[record];
            if (condition_holds(alt[31:16], alt[15:8])) begin
                expected = tick_adjust(alt[95:64], alt[15:8]);
                if (((value_read ^ expected) & alt[127:96]) === 32'h0) begin
                    match_count++;
                    if (match_record < 0)
                        match_record = record;
                end
                wanted = {wanted, $sformatf(" %08h/%08h", expected, alt[127:96])};
            end
            record++;
        end while (apb_mem[record][7:0] == A_ALT);

        if (match_count == 0) begin
            fail($sformatf("APB read %04h returned %08h, expected (value/mask)%s", address, value_read, wanted));
        end
        if (match_count > 0 && record - apb_pointer > 1)
            alternative_hits[(match_record - apb_pointer) > 3 ? 3 : (match_record - apb_pointer)]++;
        if (match_count == 1) begin
            alt = apb_mem[match_record];
            if (alt[31:16] != 0 && group_state[alt[31:16]] == GROUP_OPEN)
                group_state[alt[31:16]] = ((alt[15:8] & F_PHASE_B) != 0) ? GROUP_B : GROUP_A;
        end
        apb_pointer = record;
    endtask

    function automatic int tally_bound(input int code, input longint from_cycle, input longint to_cycle,
                                       input bit upper);
        int     total;
        longint when;
        total = 0;
        for (int i = 0; i < tally_count; i++) begin
            if (tally_code[i] != code)
                continue;
            when = tally_cycle[i];
            if (upper ? (when + 4 >= from_cycle && when - 4 <= to_cycle)
                      : (when - 4 > from_cycle && when + 4 < to_cycle))
                total++;
        end
        return total;
    endfunction

    // The sweep steps in every slot that no frame or APB state operation
    // takes. The core performs each read somewhere within its access, and
    // the pointer leaves reset with the internal reset, two cycles after
    // rst_n rises, so the steps since the reference lie between the
    // nearest and the farthest ends of the two intervals.
    task automatic check_sweep(input bit [159:0] record, input bit [31:0] read_data, input bit failed);
        int        slot;
        bit [31:0] mask;
        bit [31:0] reference;
        longint    first;
        longint    last;
        longint    low;
        longint    high;
        longint    steps;

        slot = int'(record[51:48]);
        mask = record[127:96];
        if ((record[15:8] & F_FROM_RESET) != 0) begin
            reference = 0;
            first = core_release + 1;
            last = core_release + 3;
        end else begin
            reference = capture_value[slot];
            first = capture_start[slot];
            last = capture_end[slot];
        end
        steps = longint'((read_data - reference) & mask);
        low = access_start - last - longint'(record[95:64]);
        high = access_end - first - longint'(record[95:64]);
        if (failed)
            fail($sformatf("APB read %04h failed", record[47:32]));
        else if (high > longint'(mask))
            fail($sformatf("sweep read %0d cycles after its reference, beyond one turn", high));
        else if (steps < low || steps > high)
            fail($sformatf("AGE_POINTER %0d steps after its reference, expected %0d to %0d",
                           steps, low < 0 ? 0 : low, high));
        if (trace)
            $display("%0d: AGE_POINTER %0d steps, expected %0d to %0d", cycle, steps, low, high);
        capture_value[slot] = read_data & mask;
        capture_start[slot] = access_start;
        capture_end[slot] = access_end;
    endtask

    initial begin : apb_program
        bit [159:0] record;
        bit [7:0]   op;
        bit [7:0]   flags;
        bit [15:0]  address;
        bit [31:0]  data;
        logic [31:0] read_data;
        logic       error;
        bit         abandoned;
        int         started;
        int         kind;
        int         inject_delay;
        int         low;
        int         high;
        int         code;
        longint     due;

        wait (loaded);
        @(posedge pclk);
        forever begin
            if (apb_reset_external) begin
                apb_reset_external = 1'b0;
                while (apb_mem[apb_pointer][7:0] != A_RESYNC && apb_mem[apb_pointer][7:0] != A_END) begin
                    if (apb_mem[apb_pointer][7:0] != A_ALT)
                        operations_skipped++;
                    if (is_read(apb_mem[apb_pointer][7:0]))
                        reads_excused++;
                    apb_pointer++;
                end
            end
            started = apb_pointer;
            record = apb_mem[apb_pointer];
            op = record[7:0];
            flags = record[15:8];
            address = record[47:32];
            data = record[95:64];
            kind = int'(record[63:60]);
            inject_delay = int'(record[59:48]);
            if (op == A_END)
                break;
            case (op)
                A_WRITE: begin
                    apb_transfer(1'b1, address, tick_adjust(data, flags), kind, inject_delay,
                                 read_data, error, abandoned);
                    if ((flags & F_CLEAR) != 0 && !abandoned) begin
                        code = int'(record[154:152]);
                        clear_first[code] = access_start;
                        clear_last[code] = access_end;
                    end
                    if ((kind == INJECT_CORE || (flags & F_ANY_ERROR) != 0) && !abandoned &&
                        record[143:128] != 0) begin
                        group_state[record[143:128]] = error ? GROUP_B : GROUP_A;
                    end else if (!abandoned && (flags & F_ANY_ERROR) == 0 &&
                                 error !== ((flags & F_ERROR) != 0)) begin
                        fail($sformatf("APB write %04h = %08h ended with pslverr %b", address, data, error));
                    end
                    if (abandoned && kind != INJECT_APB && !apb_reset_external)
                        fail($sformatf("APB write %04h abandoned", address));
                    apb_pointer++;
                end
                A_READ: begin
                    apb_transfer(1'b0, address, 32'h0, kind, inject_delay, read_data, error, abandoned);
                    if (abandoned) begin
                        if (kind != INJECT_APB && !apb_reset_external)
                            fail($sformatf("APB read %04h abandoned", address));
                        reads_excused++;
                        apb_pointer++;
                        while (apb_mem[apb_pointer][7:0] == A_ALT)
                            apb_pointer++;
                    end else if (kind == INJECT_CORE || (flags & F_ANY_ERROR) != 0) begin
                        if (record[143:128] != 0)
                            group_state[record[143:128]] = error ? GROUP_B : GROUP_A;
                        if (error === 1'b0) begin
                            check_read(address, read_data);
                            reads_checked++;
                        end else begin
                            reads_excused++;
                            apb_pointer++;
                            while (apb_mem[apb_pointer][7:0] == A_ALT)
                                apb_pointer++;
                        end
                    end else begin
                        if (error !== ((flags & F_ERROR) != 0))
                            fail($sformatf("APB read %04h ended with pslverr %b", address, error));
                        check_read(address, read_data);
                        reads_checked++;
                    end
                end
                A_MARK: begin
                    apb_mark = int'(data);
                    apb_pointer++;
                end
                A_WAIT_STREAM: begin
                    while (stream_mark < int'(data) && !apb_reset_external)
                        @(posedge pclk);
                    if (!apb_reset_external)
                        apb_pointer++;
                end
                A_IDLE: begin
                    repeat (int'(data))
                        @(posedge pclk);
                    apb_pointer++;
                end
                A_AT_TICK: begin
                    due = tick_start(tick_base + int'(data)) + longint'(record[159:128]);
                    if (core_cycle > due)
                        fail($sformatf("APB program reached tick %0d offset %0d late", data, record[159:128]));
                    while (core_cycle < due)
                        @(posedge pclk);
                    apb_pointer++;
                end
                A_TALLY: begin
                    code = int'(data[2:0]);
                    apb_transfer(1'b0, address, 32'h0, 0, 0, read_data, error, abandoned);
                    // Frames judged during the read leave a few cycles later
                    repeat (6)
                        @(posedge pclk);
                    low = tally_bound(code, clear_last[code], access_start, 1'b0);
                    high = tally_bound(code, clear_first[code], access_end, 1'b1);
                    if (error !== 1'b0 || abandoned || int'(read_data) < low || int'(read_data) > high)
                        fail($sformatf("COUNT%0d read %0d during traffic, expected %0d to %0d",
                                       code, read_data, low, high));
                    reads_checked++;
                    apb_pointer++;
                end
                A_CAPTURE: begin
                    apb_transfer(1'b0, address, 32'h0, 0, 0, read_data, error, abandoned);
                    capture_value[record[51:48]] = read_data & record[127:96];
                    capture_start[record[51:48]] = access_start;
                    capture_end[record[51:48]] = access_end;
                    if (error !== 1'b0 || abandoned)
                        fail($sformatf("APB read %04h failed", address));
                    reads_checked++;
                    apb_pointer++;
                end
                A_COMPARE: begin
                    apb_transfer(1'b0, address, 32'h0, 0, 0, read_data, error, abandoned);
                    if ((flags & F_DELTA) != 0) begin
                        // Advance since the capture, within a tolerance
                        low = int'(((read_data - capture_value[record[51:48]]) & record[127:96]));
                        if (low < int'(data) - int'(record[159:128]) || low > int'(data) + int'(record[159:128]))
                            fail($sformatf("APB read %04h advanced by %0d, expected %0d within %0d", address,
                                           low, data, record[159:128]));
                    end else if (((read_data & record[127:96]) == capture_value[record[51:48]]) ==
                        ((flags & F_DIFFER) != 0))
                        fail($sformatf("APB read %04h returned %08h, %s the captured %08h", address,
                                       read_data, ((flags & F_DIFFER) != 0) ? "same as" : "not",
                                       capture_value[record[51:48]]));
                    if (error !== 1'b0 || abandoned)
                        fail($sformatf("APB read %04h failed", address));
                    reads_checked++;
                    apb_pointer++;
                end
                A_SWEEP: begin
                    apb_transfer(1'b0, address, 32'h0, 0, 0, read_data, error, abandoned);
                    check_sweep(record, read_data, error !== 1'b0 || abandoned);
                    reads_checked++;
                    apb_pointer++;
                end
                A_ARM: begin
                    apb_armed = 1'b1;
                    apb_pointer++;
                end
                A_RESYNC: begin
                    apb_pointer++;
                end
                A_GROUP_CLEAR: begin
                    group_state[record[31:16]] = GROUP_OPEN;
                    apb_pointer++;
                end
                A_WAIT_RESET: begin
                    while (rst_n)
                        @(posedge pclk);
                    apb_pointer++;
                end
                A_CLOCK: begin
                    core_period = (data == 0) ? period_ns : real'(data) / 1000.0;
                    $display("core clock period %0.3f ns from %0.3f ns", core_period, $realtime);
                    repeat (4)
                        @(posedge pclk);
                    apb_pointer++;
                end
                A_TEST_MODE: begin
                    test_mode = data[0];
                    repeat (4)
                        @(posedge pclk);
                    apb_pointer++;
                end
                A_NOW_BASE: begin
                    // Relative tick fields count from the tick read here
                    apb_transfer(1'b0, address, 32'h0, 0, 0, read_data, error, abandoned);
                    if (error !== 1'b0 || abandoned)
                        fail($sformatf("APB read %04h failed", address));
                    reads_checked++;
                    tick_base = int'(read_data[10:0]) - int'(data);
                    apb_pointer++;
                end
                default: begin
                    fail($sformatf("unknown APB op %02h at record %0d", op, apb_pointer));
                    apb_pointer++;
                end
            endcase
            if (apb_pointer != started)
                operations_done++;
        end
        apb_done = 1'b1;
    end

    // APB reset rules
    int apb_cycles_since_reset = 0;

    always @(posedge pclk) begin
        if (!presetn) begin
            apb_cycles_since_reset = 0;
            if (apb_pready !== 1'b0)
                fail("apb_pready high while presetn is low");
        end else if (apb_cycles_since_reset < 2) begin
            apb_cycles_since_reset++;
            if (apb_pready !== 1'b0)
                fail("apb_pready high within two pclk cycles after presetn rose");
        end
    end

    // ========================================================================
    // End of run
    // ========================================================================

    task automatic report();
        real rate;
        int  group_a;
        int  group_b;
        $display("frames in %0d, out %0d, APB accesses %0d, resets %0d, cycles %0d",
                 frames_sent, frames_received, apb_accesses, resets_done, cycle);
        group_a = 0;
        group_b = 0;
        for (int group = 1; group < GROUP_DEPTH; group++) begin
            group_a += (group_state[group] == GROUP_A) ? 1 : 0;
            group_b += (group_state[group] == GROUP_B) ? 1 : 0;
        end
        $display("order-free outcomes: groups first %0d, second %0d; reads first %0d, second %0d, later %0d",
                 group_a, group_b, alternative_hits[0], alternative_hits[1],
                 alternative_hits[2] + alternative_hits[3]);
        $display("ingress ready low %0d cycles, egress stalled %0d cycles, beats on time %0d, late %0d",
                 ready_low_total, stall_cycles_total, beats_on_time, beats_late);
        if (measured_frames > 1) begin
            rate = real'(measured_frames - 1) / (real'(measure_last - measure_first) * period_ns) * 1000.0;
            $display("FIGURE frame_rate_mfps %0.2f", rate);
            $display("FIGURE latency_cycles %0d", latency_max);
            $display("FIGURE cycles %0d", cycle);
            if (measure_end_ns > measure_start_ns) begin
                $display("FIGURE traffic_start_ns %0.1f", measure_start_ns);
                $display("FIGURE traffic_end_ns %0.1f", measure_end_ns + delay * period_ns);
            end
        end
    endtask

    // Every record of the three programs must be accounted for at the end
    task automatic check_counts();
        string problem;
        problem = count_problem("APB operations performed or skipped by a reset",
                                operations_done + operations_skipped, written_apb_operations);
        if (problem == "")
            problem = count_problem("APB reads checked or excused", reads_checked + reads_excused,
                                    written_apb_reads);
        if (problem == "" && reads_excused > written_apb_reads_optional)
            problem = $sformatf("%0d APB reads excused, at most %0d may be", reads_excused,
                                written_apb_reads_optional);
        if (problem == "")
            problem = count_problem("egress entries passed", sink_pointer, written_egress_frames);
        if (problem == "")
            problem = count_problem("egress entries received, absent or lost",
                                    frames_received + frames_absent + frames_lost, written_egress_frames);
        if (problem == "" && frames_absent > written_egress_optional)
            problem = $sformatf("%0d egress frames absent, at most %0d may be", frames_absent,
                                written_egress_optional);
        if (problem == "")
            problem = count_problem("resets applied", resets_done, written_resets);
        if (problem == "" && written_resets == 0 && frames_lost > 0)
            problem = $sformatf("%0d egress frames lost in a run without resets", frames_lost);
        if (problem == "" && frames_received == 0)
            problem = "no egress frame was checked";
        if (problem == "" && reads_checked == 0)
            problem = "no APB read was checked";
        if (problem != "")
            fail(problem);
        $display("checked %0d egress frames (%0d absent, %0d lost to resets), %0d APB reads (%0d excused)",
                 frames_received, frames_absent, frames_lost, reads_checked, reads_excused);
    endtask

    task automatic finish_run();
        if (finished)
            return;
        sink_flush(frame_count + 1);
        if (entry_frame(sink_pointer) != int'(E_END_FRAME))
            fail($sformatf("expected frame %0d never left", entry_frame(sink_pointer)));
        if (previous_stall >= 0 && ready_low_since_stall > previous_stall)
            fail($sformatf("egress stall of %0d cycles cost %0d cycles of s_axis_tready",
                           previous_stall, ready_low_since_stall));
        if (ready_low_total > stall_cycles_total)
            fail($sformatf("s_axis_tready low for %0d cycles against %0d cycles of egress stall",
                           ready_low_total, stall_cycles_total));
        check_counts();
        if (finished)
            return;
        report();
        finished = 1'b1;
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
        $finish;
    endtask

endmodule
