// ----------------------------------------------------------------------------
// fw_lookup.v  displacement, entry index, key and policy banks
// ----------------------------------------------------------------------------
`default_nettype none

module fw_lookup (
    input  wire         clk,
    input  wire         core_reset,

    // Hash stage
    input  wire         hash_valid,
    input  wire [9:0]   bucket,
    input  wire [9:0]   base,
    input  wire [127:0] hash_key,
    input  wire [31:0]  hash_fresh,
    input  wire [2:0]   hash_profile,
    input  wire         hash_no_profile,

    // Table engine
    input  wire         tbl_req,
    input  wire [1:0]   tbl_table,
    input  wire         tbl_write,
    input  wire [9:0]   tbl_index,
    input  wire [127:0] tbl_wdata,
    output wire         tbl_lookup_done,
    output reg  [127:0] tbl_lookup_rdata,

    // Slot and result to the flow state
    output wire         slot_frame,
    output wire [9:0]   slot_index,
    output reg          res_valid,
    output reg  [9:0]   res_index,
    output reg          res_key_match,
    output reg  [63:0]  res_policy,
    output reg  [2:0]   res_profile,
    output reg          res_no_profile,
    output reg  [31:0]  res_fresh
);

    localparam TABLE_DISPLACEMENT = 2'd0;
    localparam TABLE_KEY          = 2'd1;
    localparam TABLE_POLICY       = 2'd2;

    // ========================================================================
    // Table engine slot
    // ========================================================================

    reg  displacement_valid;
    reg  index_valid;
    reg  bank_valid;
    reg  table_served;
    reg  table_issued;

    // A single-port macro cannot read and write in one cycle, so a table
    // operation waits for a cycle in which no lookup reads its table.
    wire table_open         = tbl_req & ~table_served;
    wire table_displacement = table_open & (tbl_table == TABLE_DISPLACEMENT) & ~hash_valid;
    wire table_key          = table_open & (tbl_table == TABLE_KEY) & ~index_valid;
    wire table_policy       = table_open & (tbl_table == TABLE_POLICY) & ~index_valid;
    wire table_go           = table_displacement | table_key | table_policy;

    // Nothing is written while the core is in reset, so that the done below
    // and the macro write always agree for the APB response.
    wire table_write        = tbl_write & ~core_reset;

    // One operation per request; the request falls before the next one
    always @(posedge clk) begin
        if (core_reset) begin
            table_served <= 1'b0;
            table_issued <= 1'b0;
        end else begin
            table_served <= tbl_req & (table_served | table_go);
            table_issued <= table_go & ~tbl_write;
        end
    end

    // ========================================================================
    // Displacement read
    // ========================================================================

    wire [7:0]  displacement_address = hash_valid ? bucket[9:2] : tbl_index[7:0];
    wire [63:0] displacement_word;

    fw_sram_sp #(
        .WORDS     (256),
        .BITS      (64),
        .ADDR_BITS (8)
    ) u_disp_ram (
        .clk        (clk),
        .enable     (hash_valid | table_displacement),
        .write      (table_displacement & table_write),
        .address    (displacement_address),
        .write_data (tbl_wdata[63:0]),
        .read_data  (displacement_word)
    );

    always @(posedge clk) begin
        if (core_reset)
            displacement_valid <= 1'b0;
        else
            displacement_valid <= hash_valid;
    end

    // ========================================================================
    // Entry index
    // ========================================================================

    // Bucket and base still hold the same frame, since keys come at most
    // every other cycle. Displacement bits 15:10 are reserved.
    wire [9:0] displacement = displacement_word[16*bucket[1:0] +: 10];
    wire [9:0] entry_index  = base ^ displacement;

    reg  [9:0]   index;
    reg  [127:0] frame_key;
    reg  [31:0]  frame_fresh;
    reg  [2:0]   frame_profile;
    reg          frame_no_profile;

    always @(posedge clk) begin
        if (core_reset)
            index_valid <= 1'b0;
        else
            index_valid <= displacement_valid;
    end

    // Held until the next frame so that the banks compare against the key
    // during the cycle after slot R
    always @(posedge clk) begin
        if (displacement_valid) begin
            index            <= entry_index;
            frame_key        <= hash_key;
            frame_fresh      <= hash_fresh;
            frame_profile    <= hash_profile;
            frame_no_profile <= hash_no_profile;
        end
    end

    assign slot_frame = index_valid;
    assign slot_index = index;

    // ========================================================================
    // Key and policy banks
    // ========================================================================

    wire [7:0] bank_address = index_valid ? index[7:0] : tbl_index[7:0];

    wire [3:0]   key_match;
    wire [127:0] key_word    [0:3];
    wire [63:0]  policy_word [0:3];

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_key_bank
            wire lookup_here = index_valid & (index[9:8] == b);
            wire table_here  = table_key & (tbl_index[9:8] == b);

            fw_sram_sp #(
                .WORDS     (256),
                .BITS      (128),
                .ADDR_BITS (8)
            ) u_key_ram (
                .clk        (clk),
                .enable     (lookup_here | table_here),
                .write      (table_here & table_write),
                .address    (bank_address),
                .write_data (tbl_wdata),
                .read_data  (key_word[b])
            );

            // Compare beside the macro, so one bit leaves the bank
            assign key_match[b] = (key_word[b] == frame_key);
        end

        for (b = 0; b < 4; b = b + 1) begin : g_policy_bank
            wire lookup_here = index_valid & (index[9:8] == b);
            wire table_here  = table_policy & (tbl_index[9:8] == b);

            fw_sram_sp #(
                .WORDS     (256),
                .BITS      (64),
                .ADDR_BITS (8)
            ) u_policy_ram (
                .clk        (clk),
                .enable     (lookup_here | table_here),
                .write      (table_here & table_write),
                .address    (bank_address),
                .write_data (tbl_wdata[63:0]),
                .read_data  (policy_word[b])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (core_reset)
            bank_valid <= 1'b0;
        else
            bank_valid <= index_valid;
    end

    // ========================================================================
    // Result register
    // ========================================================================

    wire [1:0]  policy_bank = bank_valid ? index[9:8] : tbl_index[9:8];
    wire [63:0] policy_read = policy_word[policy_bank];

    always @(posedge clk) begin
        if (core_reset)
            res_valid <= 1'b0;
        else
            res_valid <= bank_valid;
    end

    // Loaded every cycle; res_valid qualifies the fields
    always @(posedge clk) begin
        res_index      <= index;
        res_key_match  <= key_match[index[9:8]];
        res_policy     <= policy_read;
        res_profile    <= frame_profile;
        res_no_profile <= frame_no_profile;
        res_fresh      <= frame_fresh;
    end

    // ========================================================================
    // Table read data
    // ========================================================================

    reg [127:0] table_read;

    always @(*) begin
        case (tbl_table)
            TABLE_DISPLACEMENT: table_read = {64'd0, displacement_word};
            TABLE_KEY:          table_read = key_word[tbl_index[9:8]];
            default:            table_read = {64'd0, policy_read};
        endcase
    end

    reg read_done;

    always @(posedge clk) begin
        if (core_reset)
            read_done <= 1'b0;
        else
            read_done <= table_issued;
    end

    // A write is done in the cycle whose closing edge writes the macro, a read
    // once its word is registered
    assign tbl_lookup_done = (table_go & table_write) | read_done;

    // Valid in the cycle of a read's tbl_lookup_done
    always @(posedge clk) begin
        tbl_lookup_rdata <= table_read;
    end

endmodule

`default_nettype wire
