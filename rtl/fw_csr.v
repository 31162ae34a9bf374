// ----------------------------------------------------------------------------
// fw_csr.v  registers, time base, table engine and counters
// ----------------------------------------------------------------------------
`default_nettype none

module fw_csr (
    input  wire                clk,
    input  wire                core_reset,
    input  wire                scan_en,

    input  wire                req,
    input  wire [15:0]         req_addr,
    input  wire [31:0]         req_wdata,
    input  wire                req_write,
    output reg                 ack,
    output reg  [31:0]         resp_rdata,
    output reg                 resp_error,

    output wire                ctrl_enable,
    output wire                ctrl_monitor,
    output wire                age_enable,
    output wire [19:0]         seed,
    output wire [9:0]          age_timeout,
    output wire [10:0]         now,
    output wire [8*17-1:0]     cfg_match,
    output wire [8*20*17-1:0]  cfg_sel,

    output reg                 tbl_req,
    output wire [1:0]          tbl_table,
    output wire                tbl_write,
    output wire [9:0]          tbl_index,
    output wire [127:0]        tbl_wdata,
    input  wire                tbl_lookup_done,
    input  wire [127:0]        tbl_lookup_rdata,
    input  wire                tbl_state_done,
    input  wire [63:0]         tbl_state_rdata,

    input  wire                short_frame,
    input  wire [7:0]          count_pulse,
    input  wire                aged,
    input  wire [9:0]          age_index
);

    localparam [31:0] BLOCK_ID   = 32'h5646_5701;
    localparam [15:0] COUNT_BASE = 16'h0500;

    localparam PROFILES  = 8;
    localparam SELECTORS = 20;
    localparam COUNTERS  = 9;

    // ------------------------------------------------------------------------
    // Request capture
    // ------------------------------------------------------------------------

    wire req_sync;

    fw_sync #(
        .BITS (1)
    ) u_request_sync (
        .clk      (clk),
        .data_in  (req),
        .data_out (req_sync)
    );

    reg        perform;
    reg [15:0] access_addr;
    reg [31:0] access_wdata;
    reg        access_write;

    wire responder_idle = ~perform & ~tbl_req & ~ack;
    wire capture        = responder_idle & req_sync;

    always @(posedge clk) begin
        if (capture) begin
            access_addr  <= req_addr;
            access_wdata <= req_wdata;
            access_write <= req_write;
        end
    end

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    wire aligned = (access_addr[1:0] == 2'b00);

    wire hit_id          = (access_addr == 16'h0000);
    wire hit_ctrl        = (access_addr == 16'h0004);
    wire hit_seed        = (access_addr == 16'h000C);
    wire hit_prescale    = (access_addr == 16'h0010);
    wire hit_timeout     = (access_addr == 16'h0014);
    wire hit_now         = (access_addr == 16'h0018);
    wire hit_age_pointer = (access_addr == 16'h001C);
    wire hit_table_cmd   = (access_addr == 16'h0020);

    wire       stage_region = aligned & (access_addr[15:4] == 12'h003);
    wire [3:0] hit_stage;

    // Profile p spans 0x100 + 0x80p, MATCH in word 0 and SEL[s] in word s + 1
    wire [3:0] profile_block  = access_addr[10:7];
    wire [2:0] profile_number = access_addr[9:7] - 3'd2;
    wire [4:0] profile_word   = access_addr[6:2];
    wire       profile_region = aligned
                              & (access_addr[15:11] == 5'd0)
                              & (profile_block >= 4'd2)
                              & (profile_block <= 4'd9);

    wire [PROFILES-1:0]           hit_match;
    wire [PROFILES*SELECTORS-1:0] hit_sel;

    wire       counter_region = aligned & (access_addr[15:6] == COUNT_BASE[15:6]);
    wire [3:0] counter_word   = access_addr[5:2];
    wire [COUNTERS-1:0] hit_counter;

    genvar stage_number;
    generate
        for (stage_number = 0; stage_number < 4; stage_number = stage_number + 1) begin : g_stage_hit
            assign hit_stage[stage_number] = stage_region & (access_addr[3:2] == stage_number);
        end
    endgenerate

    genvar profile;
    genvar selector;
    generate
        for (profile = 0; profile < PROFILES; profile = profile + 1) begin : g_profile_hit
            wire this_profile = profile_region & (profile_number == profile);

            assign hit_match[profile] = this_profile & (profile_word == 5'd0);

            for (selector = 0; selector < SELECTORS; selector = selector + 1) begin : g_selector_hit
                assign hit_sel[profile*SELECTORS+selector] = this_profile & (profile_word == selector + 1);
            end
        end
    endgenerate

    genvar counter;
    generate
        for (counter = 0; counter < COUNTERS; counter = counter + 1) begin : g_counter_hit
            assign hit_counter[counter] = counter_region & (counter_word == counter);
        end
    endgenerate

    wire mapped = hit_id | hit_ctrl | hit_seed | hit_prescale | hit_timeout
                | hit_now | hit_age_pointer | hit_table_cmd
                | (|hit_stage) | (|hit_match) | (|hit_sel) | (|hit_counter);

    wire write_strobe = perform & access_write & ~core_reset;

    // ------------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------------

    reg [2:0]  ctrl;
    reg [19:0] hash_seed;
    reg [15:0] time_prescale;
    reg [9:0]  timeout;

    always @(posedge clk) begin
        if (core_reset) begin
            ctrl          <= 3'd0;
            hash_seed     <= 20'd0;
            time_prescale <= 16'd849;
            timeout       <= 10'd1023;
        end else begin
            if (write_strobe & hit_ctrl)
                ctrl <= access_wdata[2:0];
            if (write_strobe & hit_seed)
                hash_seed <= access_wdata[19:0];
            if (write_strobe & hit_prescale)
                time_prescale <= access_wdata[15:0];
            if (write_strobe & hit_timeout)
                timeout <= access_wdata[9:0];
        end
    end

    assign ctrl_enable  = ctrl[0];
    assign ctrl_monitor = ctrl[1];
    assign age_enable   = ctrl[2];
    assign seed         = hash_seed;
    assign age_timeout  = timeout;

    // ------------------------------------------------------------------------
    // Time base
    // ------------------------------------------------------------------------

    reg [15:0] prescale_count;
    reg [10:0] tick_count;

    // The compare is >= so that a smaller PRESCALE written mid-count takes
    // effect at once instead of after a wrap of the prescaler.
    always @(posedge clk) begin
        if (core_reset) begin
            prescale_count <= 16'd0;
            tick_count     <= 11'd0;
        end else if (prescale_count >= time_prescale) begin
            prescale_count <= 16'd0;
            tick_count     <= tick_count + 11'd1;
        end else begin
            prescale_count <= prescale_count + 16'd1;
        end
    end

    assign now = tick_count;

    // ------------------------------------------------------------------------
    // Table command and engine request
    // ------------------------------------------------------------------------

    reg [9:0] command_index;
    reg [1:0] command_table;
    reg       command_write;

    wire table_done      = tbl_lookup_done | tbl_state_done;
    wire table_read_done = table_done & ~command_write;
    wire start_table     = write_strobe & hit_table_cmd;

    always @(posedge clk) begin
        if (core_reset) begin
            command_index <= 10'd0;
            command_table <= 2'd0;
            command_write <= 1'b0;
        end else if (start_table) begin
            command_index <= access_wdata[9:0];
            command_table <= access_wdata[17:16];
            command_write <= access_wdata[31];
        end
    end

    // The request doubles as the responder's wait state. A done in the cycle
    // that core_reset rises still counts, because the word was transferred.
    always @(posedge clk) begin
        if (start_table)
            tbl_req <= 1'b1;
        else if (table_done | core_reset)
            tbl_req <= 1'b0;
    end

    assign tbl_table = command_table;
    assign tbl_write = command_write;
    assign tbl_index = command_index;

    // ------------------------------------------------------------------------
    // Staging registers
    // ------------------------------------------------------------------------

    wire [127:0] table_rdata = (command_table == 2'd3) ? {64'd0, tbl_state_rdata} : tbl_lookup_rdata;
    wire         wide_word   = (command_table == 2'd1);

    wire [3:0]   stage_load;
    wire [127:0] stage_value;

    genvar stage;
    generate
        for (stage = 0; stage < 4; stage = stage + 1) begin : g_stage
            wire        stage_clk;
            wire        from_table = table_read_done & (wide_word | (stage < 2));
            reg  [31:0] stage_word;

            assign stage_load[stage] = core_reset | from_table | (write_strobe & hit_stage[stage]);

            fw_clock_gate u_stage_gate (
                .clk         (clk),
                .enable      (stage_load[stage]),
                .test_enable (scan_en),
                .gated_clk   (stage_clk)
            );

            always @(posedge stage_clk) begin
                if (core_reset)
                    stage_word <= 32'd0;
                else if (from_table)
                    stage_word <= table_rdata[32*stage +: 32];
                else
                    stage_word <= access_wdata;
            end

            assign stage_value[32*stage +: 32] = stage_word;
        end
    endgenerate

    assign tbl_wdata = stage_value;

    // ------------------------------------------------------------------------
    // Profiles
    // ------------------------------------------------------------------------

    // Each profile register sits behind its own clock gate and every one loads
    // the same data, so the flops need no enable or reset logic of their own.
    wire [16:0] match_data = access_wdata[16:0] & {17{~core_reset}};
    wire [16:0] sel_data   = {access_wdata[23:16], access_wdata[8:0]} & {17{~core_reset}};

    generate
        for (profile = 0; profile < PROFILES; profile = profile + 1) begin : g_match
            wire        match_clk;
            reg  [16:0] match_word;

            fw_clock_gate u_match_gate (
                .clk         (clk),
                .enable      (core_reset | (write_strobe & hit_match[profile])),
                .test_enable (scan_en),
                .gated_clk   (match_clk)
            );

            always @(posedge match_clk) begin
                match_word <= match_data;
            end

            assign cfg_match[17*profile +: 17] = match_word;
        end

        for (selector = 0; selector < PROFILES*SELECTORS; selector = selector + 1) begin : g_sel
            wire        sel_clk;
            reg  [16:0] sel_word;

            fw_clock_gate u_sel_gate (
                .clk         (clk),
                .enable      (core_reset | (write_strobe & hit_sel[selector])),
                .test_enable (scan_en),
                .gated_clk   (sel_clk)
            );

            always @(posedge sel_clk) begin
                sel_word <= sel_data;
            end

            assign cfg_sel[17*selector +: 17] = sel_word;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // One-beat frames are counted at the ingress and never judged, so code 6
    // comes from short_frame.
    wire count_short = short_frame | count_pulse[6];

    wire [COUNTERS-1:0] increment = {aged, count_pulse[7], count_short, count_pulse[5:0]};

    wire [32*COUNTERS-1:0] counter_value;

    generate
        for (counter = 0; counter < COUNTERS; counter = counter + 1) begin : g_counter
            reg  [31:0] count;
            wire        clear = write_strobe & hit_counter[counter];

            always @(posedge clk) begin
                if (core_reset)
                    count <= 32'd0;
                else if (clear)
                    count <= {31'd0, increment[counter]};
                else
                    count <= count + {31'd0, increment[counter]};
            end

            assign counter_value[32*counter +: 32] = count;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    reg [31:0] read_value;
    integer    index;

    always @(*) begin
        read_value = ({32{hit_id}}          & BLOCK_ID)
                   | ({32{hit_ctrl}}        & {29'd0, ctrl})
                   | ({32{hit_seed}}        & {12'd0, hash_seed})
                   | ({32{hit_prescale}}    & {16'd0, time_prescale})
                   | ({32{hit_timeout}}     & {22'd0, timeout})
                   | ({32{hit_now}}         & {21'd0, tick_count})
                   | ({32{hit_age_pointer}} & {22'd0, age_index})
                   | ({32{hit_table_cmd}}   & {command_write, 13'd0, command_table, 6'd0, command_index});

        for (index = 0; index < 4; index = index + 1)
            read_value = read_value | ({32{hit_stage[index]}} & stage_value[32*index +: 32]);

        for (index = 0; index < PROFILES; index = index + 1)
            read_value = read_value | ({32{hit_match[index]}} & {15'd0, cfg_match[17*index +: 17]});

        for (index = 0; index < PROFILES*SELECTORS; index = index + 1)
            read_value = read_value | ({32{hit_sel[index]}} & {8'd0, cfg_sel[17*index+9 +: 8], 7'd0, cfg_sel[17*index +: 9]});

        for (index = 0; index < COUNTERS; index = index + 1)
            read_value = read_value | ({32{hit_counter[index]}} & counter_value[32*index +: 32]);
    end

    // ------------------------------------------------------------------------
    // Responder
    // ------------------------------------------------------------------------

    // Only the handshake clears the responder, so an access performed just
    // before rst_n still answers without error. core_reset clears it alone
    // when no request is up, which sets a defined state at power-up.
    always @(posedge clk) begin
        if (core_reset & ~req_sync) begin
            perform <= 1'b0;
            ack     <= 1'b0;
        end else begin
            perform <= capture;

            if (perform & ~start_table)
                ack <= 1'b1;
            else if (tbl_req & (table_done | core_reset))
                ack <= 1'b1;
            else if (~req_sync)
                ack <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (perform) begin
            resp_rdata <= read_value & {32{~core_reset}};
            resp_error <= core_reset | ~mapped;
        end else if (tbl_req) begin
            resp_error <= ~table_done;
        end
    end

endmodule

`default_nettype wire
