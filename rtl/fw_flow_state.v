// ----------------------------------------------------------------------------
// fw_flow_state.v  state pipeline, bypass, policing, freshness and verdict
// ----------------------------------------------------------------------------
`default_nettype none

module fw_flow_state (
    input  wire        clk,
    input  wire        core_reset,
    input  wire        scan_en,

    // Frame slot and lookup result
    input  wire        slot_frame,
    input  wire [9:0]  slot_index,
    input  wire        res_valid,
    input  wire [9:0]  res_index,
    input  wire        res_key_match,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0] res_policy,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [2:0]  res_profile,
    input  wire        res_no_profile,
    input  wire [31:0] res_fresh,

    // Aging sweep
    input  wire        age_request,
    input  wire [9:0]  age_index,
    output wire        age_taken,
    output reg         aged,

    // Table engine, flow-state table
    input  wire        tbl_req,
    input  wire [1:0]  tbl_table,
    input  wire        tbl_write,
    input  wire [9:0]  tbl_index,
    input  wire [63:0] tbl_wdata,
    output wire        tbl_state_done,
    output reg  [63:0] tbl_state_rdata,

    // Control
    input  wire [10:0] now,
    input  wire        ctrl_enable,
    input  wire        ctrl_monitor,
    input  wire [9:0]  age_timeout,
    input  wire        age_enable,

    // Verdict
    output reg         verdict_valid,
    output reg  [2:0]  verdict_code,
    output reg  [9:0]  verdict_index,
    output reg  [7:0]  verdict_tag,
    output reg         verdict_forward,
    output wire [7:0]  count_pulse
);

    localparam TABLE_STATE     = 2'd3;

    localparam CODE_PASS       = 3'd0;
    localparam CODE_NO_PROFILE = 3'd1;
    localparam CODE_MISS       = 3'd2;
    localparam CODE_RATE       = 3'd3;
    localparam CODE_REPLAY     = 3'd4;
    localparam CODE_CLOSED     = 3'd5;
    localparam CODE_DISABLED   = 3'd7;

    // ========================================================================
    // Slot choice
    // ========================================================================

    reg        apb_served;
    reg  [9:0] op_index;

    wire apb_pending = tbl_req & (tbl_table == TABLE_STATE) & ~apb_served;
    wire apb_go      = apb_pending & ~slot_frame;
    wire age_go      = age_request & ~slot_frame & ~apb_pending;
    wire op_go       = slot_frame | apb_go | age_go;

    assign age_taken = age_go;

    always @(*) begin
        if (slot_frame)
            op_index = slot_index;
        else if (apb_pending)
            op_index = tbl_index;
        else
            op_index = age_index;
    end

    // One state operation per request; the request falls before the next one
    always @(posedge clk) begin
        if (core_reset)
            apb_served <= 1'b0;
        else
            apb_served <= tbl_req & (apb_served | apb_go);
    end

    // ========================================================================
    // Fetch stage
    // ========================================================================

    reg        aging_fetch;
    reg        apb_read_fetch;
    reg        apb_write_fetch;
    reg  [9:0] index_fetch;

    always @(posedge clk) begin
        if (core_reset) begin
            aging_fetch     <= 1'b0;
            apb_read_fetch  <= 1'b0;
            apb_write_fetch <= 1'b0;
        end else begin
            aging_fetch     <= age_go;
            apb_read_fetch  <= apb_go & ~tbl_write;
            apb_write_fetch <= apb_go & tbl_write;
        end
    end

    always @(posedge clk) begin
        index_fetch <= op_index;
    end

    // ========================================================================
    // State banks
    // ========================================================================

    reg         aging_update;
    reg         apb_read_update;
    reg         apb_write_update;
    reg  [9:0]  index_update;
    wire        op_write;
    wire [63:0] state_new;
    wire [63:0] bank_read [0:7];

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : g_state_bank
            fw_sram_1r1w #(
                .WORDS     (128),
                .BITS      (64),
                .ADDR_BITS (7)
            ) u_state_ram (
                .clk           (clk),
                .read_enable   (op_go & (op_index[9:7] == s)),
                .read_address  (op_index[6:0]),
                .read_data     (bank_read[s]),
                .write_enable  (op_write & ~core_reset & (index_update[9:7] == s)),
                .write_address (index_update[6:0]),
                .write_data    (state_new)
            );
        end
    endgenerate

    // ========================================================================
    // Kept flags
    // ========================================================================

    // A core reset restarts NOW at 0 while the table keeps its words, so
    // their tick fields would read as recent. Every entry is flagged at
    // reset, counts as old until its next write-back, and that write-back
    // pins the tick fields that the operation does not write itself.
    reg [1023:0] kept;
    reg          kept_read;

    genvar g;
    generate
        for (g = 0; g < 64; g = g + 1) begin : g_kept
            wire kept_clk;

            fw_clock_gate u_kept_gate (
                .clk         (clk),
                .enable      (core_reset | (op_write & (index_update[9:4] == g))),
                .test_enable (scan_en),
                .gated_clk   (kept_clk)
            );

            always @(posedge kept_clk) begin
                if (core_reset)
                    kept[16*g +: 16] <= 16'hffff;
                else
                    kept[16*g +: 16] <= kept[16*g +: 16] & ~(16'd1 << index_update[3:0]);
            end
        end
    endgenerate

    // A flag cleared by the operation now in the update stage is read here
    // as set, but that operation's word then comes from the bypass
    always @(posedge clk) begin
        kept_read <= kept[index_fetch];
    end

    // ========================================================================
    // Update stage registers and bypass
    // ========================================================================

    reg  [63:0] state_read;
    reg         take_read;
    reg         take_newest;
    reg         take_second;

    reg         newest_valid;
    reg  [9:0]  newest_index;
    reg  [63:0] newest_state;
    reg  [63:0] second_state;

    // The register file returns the old word for a read at the edge of a
    // write, so the two writes after this read come from the bypass. The
    // choice is made a cycle early, against the operation now in the update
    // stage and against the newest entry, which becomes the second.
    wire match_newest = op_write & (index_fetch == index_update);
    wire match_second = newest_valid & (index_fetch == newest_index);

    always @(posedge clk) begin
        if (core_reset) begin
            aging_update     <= 1'b0;
            apb_read_update  <= 1'b0;
            apb_write_update <= 1'b0;
        end else begin
            aging_update     <= aging_fetch;
            apb_read_update  <= apb_read_fetch;
            apb_write_update <= apb_write_fetch;
        end
    end

    always @(posedge clk) begin
        index_update <= index_fetch;
        state_read   <= bank_read[index_fetch[9:7]];
        take_newest  <= match_newest;
        take_second  <= ~match_newest & match_second;
        take_read    <= ~match_newest & ~match_second;
    end

    // Newest first, shifted every cycle
    always @(posedge clk) begin
        if (core_reset)
            newest_valid <= 1'b0;
        else
            newest_valid <= op_write;
    end

    always @(posedge clk) begin
        newest_index <= index_update;
        newest_state <= state_new;
        second_state <= newest_state;
    end

    // ========================================================================
    // Policy fields
    // ========================================================================

    wire [2:0] policy_profile = res_policy[2:0];
    wire       policy_valid   = res_policy[3];
    wire       policy_police  = res_policy[4];
    wire       policy_fresh   = res_policy[5];
    wire       policy_conn    = res_policy[6];
    wire       policy_opener  = res_policy[7];
    wire [7:0] policy_tag     = res_policy[15:8];
    wire [7:0] policy_rate    = res_policy[23:16];
    wire [9:0] policy_window  = res_policy[33:24];

    wire rate_zero = (policy_rate == 8'd0);
    wire hit       = ~res_no_profile & res_key_match & policy_valid & (policy_profile == res_profile);
    wire judged    = res_valid & ctrl_enable & hit;

    // Only judged frames, aging and APB writes change a word
    assign op_write = judged | aging_update | apb_write_update;

    // ========================================================================
    // Checks on each candidate state
    // ========================================================================

    // Every check runs on the read data and on both bypass entries at once,
    // and the bypass choice selects among the results at the end, so that the
    // loop holds one adder depth.
    localparam CHECKS = 7;

    wire [63:0]       candidate [0:2];
    wire [CHECKS-1:0] check     [0:2];

    assign candidate[0] = state_read;
    assign candidate[1] = newest_state;
    assign candidate[2] = second_state;

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_candidate
            wire [31:0] last       = candidate[k][31:0];
            wire [7:0]  count      = candidate[k][39:32];
            wire [10:0] wstart     = candidate[k][50:40];
            wire [10:0] seen       = candidate[k][61:51];
            wire        last_valid = candidate[k][62];
            wire        open       = candidate[k][63];

            // Bypass entries were written after the reset
            wire        old_word   = (k == 0) ? kept_read : 1'b0;

            wire [10:0] window_age = now - wstart;
            wire [10:0] idle_age   = now - seen;

            // Bit 31 of F - LAST, taken from the borrow of the low 31 bits
            wire        fresh_back = res_fresh[31] ^ last[31] ^ (res_fresh[30:0] < last[30:0]);

            wire closed     = policy_conn & ~open;
            wire refused    = closed & ~policy_opener;
            wire expired    = (window_age >= {1'b0, policy_window}) | old_word;
            wire roll       = closed | expired;
            wire count_full = (count >= policy_rate);
            wire police     = policy_police & (roll ? rate_zero : count_full);
            wire newer      = (res_fresh != last) & ~fresh_back;
            wire replay     = policy_fresh & last_valid & ~closed & ~newer;
            wire idle       = open & ((idle_age >= {1'b0, age_timeout}) | old_word);

            // Ages of half the tick range or more, which a sweep visit pins
            wire window_old = window_age[10] | old_word;
            wire seen_old   = idle_age[10] | old_word;

            assign check[k] = {seen_old, window_old, idle, refused, replay, police, roll};
        end
    endgenerate

    // ========================================================================
    // Late bypass choice
    // ========================================================================

    wire [63:0] state_old = ({64{take_read}}   & state_read)
                          | ({64{take_newest}} & newest_state)
                          | ({64{take_second}} & second_state);

    wire [CHECKS-1:0] check_taken = ({CHECKS{take_read}}   & check[0])
                                  | ({CHECKS{take_newest}} & check[1])
                                  | ({CHECKS{take_second}} & check[2]);

    wire taken_roll    = check_taken[0];
    wire taken_police  = check_taken[1];
    wire taken_replay  = check_taken[2];
    wire taken_refused = check_taken[3];
    wire taken_idle    = check_taken[4];
    wire taken_window  = check_taken[5];
    wire taken_seen    = check_taken[6];

    // ========================================================================
    // New state
    // ========================================================================

    wire [31:0] old_last       = state_old[31:0];
    wire [7:0]  old_count      = state_old[39:32];
    wire [10:0] old_wstart     = state_old[50:40];
    wire [10:0] old_seen       = state_old[61:51];
    wire        old_last_valid = state_old[62];
    wire        old_open       = state_old[63];

    wire pass         = judged & ~taken_refused & ~taken_police & ~taken_replay;
    wire pass_fresh   = pass & policy_fresh;
    wire window_write = judged & ~taken_refused & taken_roll;
    wire age_close    = aging_update & taken_idle & age_enable;

    // A sweep visit sets a window start or last-seen tick that is 1,024 or
    // more ticks old to NOW - 1024, so that it never wraps back into range:
    // the window stays expired and the idle time stays past every timeout.
    // The first write-back of a kept word pins both fields in the same way.
    wire [10:0] now_back   = {~now[10], now[9:0]};
    wire        kept_taken = take_read & kept_read;
    wire        pin_window = (aging_update | kept_taken) & taken_window;
    wire        pin_seen   = (aging_update | kept_taken) & taken_seen;

    wire [7:0] count_step  = (old_count == 8'hff) ? 8'hff : old_count + 8'd1;
    wire [7:0] count_pass  = taken_roll ? 8'd1 : count_step;
    wire [7:0] count_kept  = window_write ? 8'd0 : old_count;
    wire [7:0] count_other = apb_write_update ? tbl_wdata[39:32] : count_kept;

    wire [10:0] wstart_aged  = pin_window ? now_back : old_wstart;
    wire [10:0] wstart_kept  = window_write ? now : wstart_aged;
    wire [10:0] wstart_other = apb_write_update ? tbl_wdata[50:40] : wstart_kept;

    wire [31:0] last_other       = apb_write_update ? tbl_wdata[31:0] : old_last;
    wire [10:0] seen_aged        = pin_seen ? now_back : old_seen;
    wire [10:0] seen_other       = apb_write_update ? tbl_wdata[61:51] : seen_aged;
    wire        last_valid_other = apb_write_update ? tbl_wdata[62] : old_last_valid;
    wire        open_other       = apb_write_update ? tbl_wdata[63] : (old_open & ~age_close);

    // Pass arrives last, so it drives the final mux of each field
    assign state_new[31:0]  = pass_fresh ? res_fresh : last_other;
    assign state_new[39:32] = pass ? count_pass : count_other;
    assign state_new[50:40] = wstart_other;
    assign state_new[61:51] = pass ? now : seen_other;
    assign state_new[62]    = pass_fresh | last_valid_other;
    assign state_new[63]    = (pass & policy_conn) | open_other;

    // An APB read of a kept word returns its ticks as the pinned ones that
    // every other operation takes, so that software never reads back a window
    // start or last-seen tick of the time base before the reset
    wire [63:0] state_read_view = kept_taken ? {state_old[63:62], now_back, now_back, state_old[39:0]}
                                             : state_old;

    // ========================================================================
    // Verdict
    // ========================================================================

    reg [2:0] code;
    reg       read_done;

    always @(*) begin
        if (~ctrl_enable)
            code = CODE_DISABLED;
        else if (res_no_profile)
            code = CODE_NO_PROFILE;
        else if (~hit)
            code = CODE_MISS;
        else if (taken_refused)
            code = CODE_CLOSED;
        else if (taken_police)
            code = CODE_RATE;
        else if (taken_replay)
            code = CODE_REPLAY;
        else
            code = CODE_PASS;
    end

    always @(posedge clk) begin
        if (core_reset) begin
            verdict_valid  <= 1'b0;
            aged           <= 1'b0;
            read_done      <= 1'b0;
        end else begin
            verdict_valid  <= res_valid;
            aged           <= age_close;
            read_done      <= apb_read_update;
        end
    end

    // A write is done in the cycle whose closing edge writes the register
    // file, which core_reset blocks, and a read once its word is registered
    assign tbl_state_done = (apb_write_update & ~core_reset) | read_done;

    // Loaded every cycle; verdict_valid and tbl_state_done qualify them
    always @(posedge clk) begin
        verdict_code    <= code;
        verdict_index   <= (res_no_profile | ~ctrl_enable) ? 10'd0 : res_index;
        verdict_tag     <= judged ? policy_tag : 8'd0;
        verdict_forward <= ctrl_enable & (pass | ctrl_monitor);
        tbl_state_rdata <= state_read_view;
    end

    // Code 6 is counted at the ingress and never formed here
    wire [7:0] code_bit = 8'd1 << verdict_code;

    assign count_pulse = {8{verdict_valid}} & code_bit & 8'b1011_1111;

endmodule

`default_nettype wire
