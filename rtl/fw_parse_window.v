// ----------------------------------------------------------------------------
// fw_parse_window.v  parse window, EtherType and frame selectors
// ----------------------------------------------------------------------------
`default_nettype none

module fw_parse_window #(
    parameter PARSE_WINDOW_BYTES = 128
) (
    input  wire                            clk,
    input  wire                            core_reset,
    input  wire                            scan_en,

    input  wire                            cap_valid,
    input  wire [255:0]                    cap_data,
    input  wire [31:0]                     cap_keep,
    input  wire                            cap_last,
    input  wire                            cap_first,

    input  wire [8*17-1:0]                 cfg_match,
    input  wire [8*20*17-1:0]              cfg_sel,

    output wire [PARSE_WINDOW_BYTES*8-1:0] window,
    output reg                             win_done,
    output wire [20*8-1:0]                 sel_offset,
    output wire [20*8-1:0]                 sel_mask,
    output reg  [2:0]                      frame_profile,
    output reg                             frame_no_profile
);

    localparam W = PARSE_WINDOW_BYTES / 32;

    integer i;
    integer p;
    genvar  k;

    // ========================================================================
    // Window
    // ========================================================================

    // Beat slice that the next beat of the frame fills, one-hot over 1 to
    // W - 1, with bit W for beats beyond the window
    reg  [W:1] next_slice;

    reg  [255:0] keep_mask;
    wire [255:0] beat_bytes = cap_data & keep_mask;
    wire [255:0] later_bytes = beat_bytes & {256{~cap_first}};

    always @(*) begin
        for (i = 0; i < 32; i = i + 1)
            keep_mask[8*i +: 8] = {8{cap_keep[i]}};
    end

    // next_slice needs no reset because the first beat after reset has
    // cap_first set.
    always @(posedge clk) begin
        if (cap_valid) begin
            if (cap_first)
                next_slice <= {{(W-1){1'b0}}, 1'b1};
            else
                next_slice <= {next_slice[W] | next_slice[W-1], next_slice[W-2:1], 1'b0};
        end
    end

    // Slice 0 takes the first beat. A first beat also clears the other
    // slices, so that bytes beyond a short frame read as zero.
    wire slice_first_enable = cap_valid & cap_first;
    wire slice_first_clk;

    fw_clock_gate u_slice_gate_0 (
        .clk         (clk),
        .enable      (slice_first_enable),
        .test_enable (scan_en),
        .gated_clk   (slice_first_clk)
    );

    reg [255:0] slice_first;

    always @(posedge slice_first_clk) begin
        slice_first <= beat_bytes;
    end

    assign window[255:0] = slice_first;

    generate
        for (k = 1; k < W; k = k + 1) begin : g_slice
            wire slice_enable = cap_valid & (cap_first | next_slice[k]);
            wire slice_clk;

            fw_clock_gate u_slice_gate (
                .clk         (clk),
                .enable      (slice_enable),
                .test_enable (scan_en),
                .gated_clk   (slice_clk)
            );

            reg [255:0] slice;

            always @(posedge slice_clk) begin
                slice <= later_bytes;
            end

            assign window[256*k +: 256] = slice;
        end
    endgenerate

    // Window complete
    // Beat W - 1, or the last beat of a shorter frame. One-beat frames take
    // no lookup and raise none.
    always @(posedge clk) begin
        if (core_reset)
            win_done <= 1'b0;
        else
            win_done <= cap_valid & ~cap_first & (next_slice[W-1] | (cap_last & ~next_slice[W]));
    end

    // ========================================================================
    // Profile
    // ========================================================================

    // EtherType from beat 0, byte 12 first
    wire [15:0] outer_type = {cap_data[103:96], cap_data[111:104]};
    wire [15:0] inner_type = {cap_data[135:128], cap_data[143:136]};
    wire        tag_seen   = outer_type == 16'h8100;
    wire [15:0] frame_type = tag_seen ? inner_type : outer_type;

    reg  [7:0] type_match;
    reg  [7:0] lowest_match;
    reg        lower_match;

    always @(*) begin
        for (p = 0; p < 8; p = p + 1)
            type_match[p] = cfg_match[17*p+16] & (cfg_match[17*p +: 16] == frame_type);
    end

    always @(*) begin
        lower_match = 1'b0;
        for (p = 0; p < 8; p = p + 1) begin
            lowest_match[p] = type_match[p] & ~lower_match;
            lower_match     = lower_match | type_match[p];
        end
    end

    // Profile registers follow the capture register every cycle and hold
    // beat 0's result for the selector load one cycle after the first beat.
    reg [7:0] profile_hit;
    reg       frame_tagged;
    reg       selector_load;

    always @(posedge clk) begin
        profile_hit  <= lowest_match;
        frame_tagged <= tag_seen;
    end

    always @(posedge clk) begin
        if (core_reset)
            selector_load <= 1'b0;
        else
            selector_load <= cap_valid & cap_first;
    end

    // ========================================================================
    // Frame selectors
    // ========================================================================

    // Selector register, loaded once per frame through its own gate
    wire selector_clk;

    fw_clock_gate u_selector_gate (
        .clk         (clk),
        .enable      (selector_load),
        .test_enable (scan_en),
        .gated_clk   (selector_clk)
    );

    generate
        for (k = 0; k < 20; k = k + 1) begin : g_selector
            reg [16:0] chosen;
            reg [7:0]  offset;
            reg [7:0]  mask;
            integer    profile;

            // Chosen profile
            always @(*) begin
                chosen = 17'd0;
                for (profile = 0; profile < 8; profile = profile + 1)
                    chosen = chosen | (cfg_sel[(20*profile+k)*17 +: 17] & {17{profile_hit[profile]}});
            end

            // Tag shift on the word offset. An offset pushed past 255 is
            // forced to 255, which lies beyond every window size.
            wire [6:0] shifted_word = {1'b0, chosen[7:2]} + {6'd0, chosen[8] & frame_tagged};
            wire [7:0] offset_next  = {shifted_word[5:0], chosen[1:0]} | {8{shifted_word[6]}};

            always @(posedge selector_clk) begin
                offset <= offset_next;
                mask   <= chosen[16:9];
            end

            assign sel_offset[8*k +: 8] = offset;
            assign sel_mask[8*k +: 8]   = mask;
        end
    endgenerate

    always @(posedge selector_clk) begin
        frame_profile[2] <= |profile_hit[7:4];
        frame_profile[1] <= |{profile_hit[7:6], profile_hit[3:2]};
        frame_profile[0] <= |{profile_hit[7], profile_hit[5], profile_hit[3], profile_hit[1]};
        frame_no_profile <= ~|profile_hit;
    end

endmodule

`default_nettype wire
