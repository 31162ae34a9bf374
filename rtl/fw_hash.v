// ----------------------------------------------------------------------------
// fw_hash.v  bucket and base index from the flow key
// ----------------------------------------------------------------------------
`default_nettype none

module fw_hash (
    input  wire         clk,
    input  wire         core_reset,

    input  wire         key_valid,
    input  wire [127:0] key,
    input  wire [31:0]  fresh,
    input  wire [2:0]   key_profile,
    input  wire         key_no_profile,
    input  wire [19:0]  seed,

    output reg          hash_valid,
    output reg  [9:0]   bucket,
    output reg  [9:0]   base,
    output reg  [127:0] hash_key,
    output reg  [31:0]  hash_fresh,
    output reg  [2:0]   hash_profile,
    output reg          hash_no_profile
);

    localparam CHUNKS = 13;

    function [9:0] rotate_left;
        input [9:0] value;
        input integer amount;
        integer bit_index;
        begin
            for (bit_index = 0; bit_index < 10; bit_index = bit_index + 1)
                rotate_left[(bit_index + amount) % 10] = value[bit_index];
        end
    endfunction

    // ========================================================================
    // Chunk sums and rotations
    // ========================================================================

    wire [129:0] key_padded = {2'b00, key};

    wire [9:0] bucket_term [0:CHUNKS-1];
    wire [9:0] base_term   [0:CHUNKS-1];

    genvar i;
    generate
        for (i = 0; i < CHUNKS; i = i + 1) begin : g_chunk
            localparam BUCKET_ROTATE = i % 10;
            localparam BASE_ROTATE   = (3 * i + 5) % 10;

            wire [9:0] chunk      = key_padded[10*i +: 10];
            wire [9:0] bucket_sum = chunk + seed[9:0];
            wire [9:0] base_sum   = chunk + seed[19:10];

            assign bucket_term[i] = rotate_left(bucket_sum, BUCKET_ROTATE);
            assign base_term[i]   = rotate_left(base_sum, BASE_ROTATE);
        end
    endgenerate

    // ========================================================================
    // Fold
    // ========================================================================

    reg [9:0] bucket_fold;
    reg [9:0] base_fold;
    integer   term;

    always @(*) begin
        bucket_fold = 10'd0;
        base_fold   = 10'd0;
        for (term = 0; term < CHUNKS; term = term + 1) begin
            bucket_fold = bucket_fold ^ bucket_term[term];
            base_fold   = base_fold ^ base_term[term];
        end
    end

    // ========================================================================
    // Output register
    // ========================================================================

    always @(posedge clk) begin
        if (core_reset)
            hash_valid <= 1'b0;
        else
            hash_valid <= key_valid;
    end

    // The lookup reads bucket, base and the frame fields for two cycles, so
    // they load only with a key and hold until the next one.
    always @(posedge clk) begin
        if (key_valid) begin
            bucket          <= bucket_fold;
            base            <= base_fold;
            hash_key        <= key;
            hash_fresh      <= fresh;
            hash_profile    <= key_profile;
            hash_no_profile <= key_no_profile;
        end
    end

endmodule

`default_nettype wire
