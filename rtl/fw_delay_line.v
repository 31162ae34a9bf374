// ----------------------------------------------------------------------------
// fw_delay_line.v  delay line, verdict FIFO and egress slice
// ----------------------------------------------------------------------------
`default_nettype none

module fw_delay_line #(
    parameter PARSE_WINDOW_BYTES = 128
) (
    input  wire         clk,
    input  wire         core_reset,
    input  wire         port_reset_n,

    input  wire         s_axis_tvalid,

    input  wire         cap_valid,
    input  wire [255:0] cap_data,
    input  wire [31:0]  cap_keep,
    input  wire         cap_last,
    input  wire [10:0]  cap_user,

    input  wire         verdict_valid,
    input  wire         verdict_forward,
    input  wire [2:0]   verdict_code,
    input  wire [7:0]   verdict_tag,
    input  wire [9:0]   verdict_index,

    output wire [255:0] m_axis_tdata,
    output wire [31:0]  m_axis_tkeep,
    output wire         m_axis_tlast,
    output wire [31:0]  m_axis_tuser,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,

    output reg          ingress_ready
);

    localparam        W          = PARSE_WINDOW_BYTES / 32;
    localparam [31:0] DELAY      = 14 + W;
    localparam        DUE_STAGES = DELAY - 3;

    localparam [4:0]  COUNT_BOUND = DELAY[4:0] - 5'd2;
    localparam [4:0]  COUNT_BELOW = DELAY[4:0] - 5'd3;

    genvar i;
    genvar k;

    wire accept = s_axis_tvalid & ingress_ready;
    wire advance;
    wire line_read;
    reg  egress_valid;

    // ========================================================================
    // Line write
    // ========================================================================

    reg [4:0]  write_pointer;
    reg [31:0] last_flags;

    always @(posedge clk) begin
        if (core_reset)
            write_pointer <= 5'd0;
        else if (cap_valid)
            write_pointer <= write_pointer + 5'd1;
    end

    always @(posedge clk) begin
        if (cap_valid)
            last_flags[write_pointer] <= cap_last;
    end

    // Lanes of nine bits, keep above data
    wire [32*9-1:0] lanes_in;

    generate
        for (i = 0; i < 32; i = i + 1) begin : g_lane_in
            assign lanes_in[9*i +: 9] = {cap_keep[i], cap_data[8*i +: 8]};
        end
    endgenerate

    // Bit map of the seven macros, DL0 lowest
    wire [7*46-1:0] line_write_data = {
        10'd0, lanes_in[287:252],
        1'b0,  lanes_in[251:207],
        1'b0,  lanes_in[206:162],
        7'd0,  cap_user, cap_last, lanes_in[161:135],
        1'b0,  lanes_in[134:90],
        1'b0,  lanes_in[89:45],
        1'b0,  lanes_in[44:0]
    };

    // ========================================================================
    // Line macros
    // ========================================================================

    reg [4:0] read_pointer;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [7*46-1:0] line_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    generate
        for (k = 0; k < 7; k = k + 1) begin : g_dl
            fw_sram_1r1w #(
                .WORDS     (32),
                .BITS      (46),
                .ADDR_BITS (5),
                .GATED     (0)
            ) u_dl_ram (
                .clk           (clk),
                .read_enable   (line_read),
                .read_address  (read_pointer),
                .read_data     (line_read_data[46*k +: 46]),
                .write_enable  (cap_valid),
                .write_address (write_pointer),
                .write_data    (line_write_data[46*k +: 46])
            );
        end
    endgenerate

    wire [32*9-1:0] lanes_out = {
        line_read_data[6*46 +: 36],
        line_read_data[5*46 +: 45],
        line_read_data[4*46 +: 45],
        line_read_data[3*46 +: 27],
        line_read_data[2*46 +: 45],
        line_read_data[1*46 +: 45],
        line_read_data[0*46 +: 45]
    };
    wire        read_last = line_read_data[3*46+27];
    wire [10:0] read_user = line_read_data[3*46+28 +: 11];

    // ========================================================================
    // Due beats
    // ========================================================================

    // A beat accepted at edge t becomes due for its read at edge
    // t + DELAY - 2. The shift register marks that edge and due_count holds
    // the due beats not yet read.
    reg [DUE_STAGES-1:0] due_shift;
    reg [4:0]            due_count;

    wire due_now  = due_shift[DUE_STAGES-1];
    wire head_due = due_now | (due_count != 5'd0);

    always @(posedge clk) begin
        if (core_reset)
            due_shift <= {DUE_STAGES{1'b0}};
        else
            due_shift <= {due_shift[DUE_STAGES-2:0], cap_valid};
    end

    always @(posedge clk) begin
        if (core_reset)
            due_count <= 5'd0;
        else if (due_now & ~line_read)
            due_count <= due_count + 5'd1;
        else if (line_read & ~due_now)
            due_count <= due_count - 5'd1;
    end

    // ========================================================================
    // Verdict FIFO
    // ========================================================================

    // One verdict waits for each frame of two beats or more whose first beat
    // is unread, and the line holds at most DELAY - 1 beats, so sixteen
    // entries never fill.
    reg [21:0] verdict_fifo [0:15];
    reg [3:0]  fifo_write_pointer;
    reg [3:0]  fifo_read_pointer;

    wire        fifo_filled = fifo_write_pointer != fifo_read_pointer;
    wire [21:0] fifo_head   = verdict_fifo[fifo_read_pointer];
    wire        fifo_pop;

    always @(posedge clk) begin
        if (verdict_valid)
            verdict_fifo[fifo_write_pointer] <= {verdict_forward, verdict_code, verdict_tag, verdict_index};
    end

    always @(posedge clk) begin
        if (core_reset) begin
            fifo_write_pointer <= 4'd0;
            fifo_read_pointer  <= 4'd0;
        end else begin
            if (verdict_valid)
                fifo_write_pointer <= fifo_write_pointer + 4'd1;
            if (fifo_pop)
                fifo_read_pointer <= fifo_read_pointer + 4'd1;
        end
    end

    // ========================================================================
    // Release
    // ========================================================================

    // A first beat waits for its verdict. A one-beat frame has none and
    // leaves as a removed beat.
    reg  head_first;
    reg  head_last;

    wire head_needs_verdict = head_first & ~head_last;
    wire verdict_ready      = ~head_needs_verdict | fifo_filled;

    assign advance   = m_axis_tready | ~egress_valid;
    assign line_read = advance & head_due & verdict_ready;
    assign fifo_pop  = line_read & head_needs_verdict;

    always @(posedge clk) begin
        if (core_reset) begin
            read_pointer <= 5'd0;
            head_first   <= 1'b1;
        end else if (line_read) begin
            read_pointer <= read_pointer + 5'd1;
            head_first   <= head_last;
        end
    end

    // The head's last flag is registered to keep the flag select off the
    // read enable. An entry is written DELAY - 3 edges before it can be
    // read, so the register has caught up with it by then.
    always @(posedge clk) begin
        if (line_read)
            head_last <= last_flags[read_pointer + 5'd1];
        else
            head_last <= last_flags[read_pointer];
    end

    // ========================================================================
    // Read stage
    // ========================================================================

    // The macros' output stage holds the data. The frame's verdict is taken
    // with its first beat and kept for the beats behind it.
    reg        read_valid;
    reg        frame_forward;
    reg [20:0] frame_verdict;

    wire read_forward = head_first ? fifo_head[21] & ~head_last : frame_forward;

    always @(posedge clk) begin
        if (core_reset)
            read_valid <= 1'b0;
        else if (advance)
            read_valid <= line_read & read_forward;
    end

    always @(posedge clk) begin
        if (fifo_pop) begin
            frame_forward <= fifo_head[21];
            frame_verdict <= fifo_head[20:0];
        end
    end

    // ========================================================================
    // Egress register
    // ========================================================================

    reg [255:0] egress_data;
    reg [31:0]  egress_keep;
    reg         egress_last;
    reg [31:0]  egress_user;

    always @(posedge clk) begin
        if (core_reset)
            egress_valid <= 1'b0;
        else if (advance)
            egress_valid <= read_valid;
    end

    generate
        for (i = 0; i < 32; i = i + 1) begin : g_lane_out
            always @(posedge clk) begin
                if (advance) begin
                    egress_data[8*i +: 8] <= lanes_out[9*i +: 8];
                    egress_keep[i]        <= lanes_out[9*i+8];
                end
            end
        end
    endgenerate

    // The last flag is a control output, so it is reset and cleared with the
    // valid bit, because the line's read data is unknown before any write.
    always @(posedge clk) begin
        if (core_reset)
            egress_last <= 1'b0;
        else if (advance)
            egress_last <= read_last & read_valid;
    end

    always @(posedge clk) begin
        if (advance)
            egress_user <= {frame_verdict, read_user};
    end

    assign m_axis_tdata  = egress_data;
    assign m_axis_tkeep  = egress_keep;
    assign m_axis_tlast  = egress_last;
    assign m_axis_tuser  = egress_user;
    assign m_axis_tvalid = egress_valid & port_reset_n;

    // ========================================================================
    // Ingress ready
    // ========================================================================

    // With egress ready, the unread beats ahead of a new beat leave one per
    // edge and none before its due edge. A beat accepted at edge c is thus
    // read on time at c + DELAY - 2 exactly when at most DELAY - 3 unread
    // beats are ahead of it after edge c. The register is loaded at edge
    // c - 1, so it takes the count after that edge, which includes the beat
    // accepted there, and allows for one read at edge c: ready when that
    // count is at most DELAY - 2. A line of DELAY - 2 beats always has a due
    // head whose verdict is in, because a verdict is in time for a frame
    // without window gaps, and each cycle of gap in the window that delays
    // the verdict also leaves the line one beat shorter. A full stream keeps
    // the count at DELAY - 2, and each edge without a read keeps one more
    // beat, which costs one cycle of ready. The count never exceeds
    // DELAY - 1, so the line cannot fill.
    reg [4:0] line_count;
    reg       ready_next;

    always @(posedge clk) begin
        if (core_reset)
            line_count <= 5'd0;
        else if (accept & ~line_read)
            line_count <= line_count + 5'd1;
        else if (line_read & ~accept)
            line_count <= line_count - 5'd1;
    end

    always @(*) begin
        case ({accept, line_read})
            2'b10:   ready_next = line_count <= COUNT_BELOW;
            2'b01:   ready_next = 1'b1;
            default: ready_next = line_count <= COUNT_BOUND;
        endcase
    end

    always @(posedge clk) begin
        if (core_reset)
            ingress_ready <= 1'b0;
        else
            ingress_ready <= ready_next;
    end

endmodule

`default_nettype wire
