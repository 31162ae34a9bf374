// ----------------------------------------------------------------------------
// fw_byte_xbar.v  key and freshness bytes from the parse window
// ----------------------------------------------------------------------------
`default_nettype none

module fw_byte_xbar #(
    parameter PARSE_WINDOW_BYTES = 128
) (
    input  wire                            clk,
    input  wire                            core_reset,

    input  wire [PARSE_WINDOW_BYTES*8-1:0] window,
    input  wire                            win_done,
    input  wire [20*8-1:0]                 sel_offset,
    input  wire [20*8-1:0]                 sel_mask,
    input  wire [2:0]                      frame_profile,
    input  wire                            frame_no_profile,

    output reg                             key_valid,
    output wire [127:0]                    key,
    output wire [31:0]                     fresh,
    output reg  [2:0]                      key_profile,
    output reg                             key_no_profile
);

    localparam W = PARSE_WINDOW_BYTES / 32;

    genvar s;
    genvar g;
    genvar b;
    genvar l;

    // Both stages load every cycle and their valid bits mark the frame. The
    // frame selectors need no copy in stage 1: the next frame loads them no
    // earlier than the edge at which stage 2 samples them.
    reg          group_valid;
    wire [159:0] selected;

    always @(posedge clk) begin
        if (core_reset) begin
            group_valid <= 1'b0;
            key_valid   <= 1'b0;
        end else begin
            group_valid <= win_done;
            key_valid   <= group_valid;
        end
    end

    always @(posedge clk) begin
        key_profile    <= frame_profile;
        key_no_profile <= frame_no_profile;
    end

    generate
        for (s = 0; s < 20; s = s + 1) begin : g_selector
            wire [7:0] offset = sel_offset[8*s +: 8];
            wire [7:0] mask   = sel_mask[8*s +: 8];

            // Beat and lane-in-group decode. Offsets from beat W on match no
            // beat, so positions beyond the window give a zero byte here.
            wire [8*W-1:0] pick;

            for (b = 0; b < W; b = b + 1) begin : g_beat
                localparam [2:0] BEAT = b;

                for (l = 0; l < 8; l = l + 1) begin : g_lane
                    localparam [2:0] LANE = l;

                    assign pick[8*b+l] = (offset[7:5] == BEAT) & (offset[2:0] == LANE);
                end
            end

            // Stage 1 within each group of eight lanes
            wire [31:0] group_bytes;

            for (g = 0; g < 4; g = g + 1) begin : g_group
                reg     [7:0] candidates;
                reg     [7:0] group_byte;
                integer       c;

                always @(*) begin
                    candidates = 8'd0;
                    for (c = 0; c < 8*W; c = c + 1)
                        candidates = candidates | (window[8*(32*(c/8) + 8*g + c%8) +: 8] & {8{pick[c]}});
                end

                always @(posedge clk) begin
                    group_byte <= candidates;
                end

                assign group_bytes[8*g +: 8] = group_byte;
            end

            // Stage 2 across groups, then the mask
            reg [7:0] selected_byte;

            always @(posedge clk) begin
                selected_byte <= group_bytes[8*offset[4:3] +: 8] & mask;
            end

            assign selected[8*s +: 8] = selected_byte;
        end
    endgenerate

    // Key and freshness value, selector 16 most significant
    assign key   = selected[127:0];
    assign fresh = {selected[135:128], selected[143:136], selected[151:144], selected[159:152]};

endmodule

`default_nettype wire
