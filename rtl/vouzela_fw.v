// ----------------------------------------------------------------------------
// vouzela_fw.v  stateful frame firewall top level
// ----------------------------------------------------------------------------
`default_nettype none

module vouzela_fw #(
    parameter PARSE_WINDOW_BYTES = 160
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,

    input  wire [255:0] s_axis_tdata,
    input  wire [31:0]  s_axis_tkeep,
    input  wire         s_axis_tlast,
    input  wire [10:0]  s_axis_tuser,
    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,

    output wire [255:0] m_axis_tdata,
    output wire [31:0]  m_axis_tkeep,
    output wire         m_axis_tlast,
    output wire [31:0]  m_axis_tuser,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,

    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [15:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,

    input  wire         scan_en,
    input  wire         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0]  scan_out
);

    localparam WINDOW_BITS = PARSE_WINDOW_BYTES * 8;

    // ========================================================================
    // Resets
    // ========================================================================

    wire core_reset;
    wire apb_reset;
    wire core_in_reset_p;

    fw_reset_sync u_core_reset_sync (
        .clk        (clk),
        .reset_n_in (rst_n),
        .test_mode  (test_mode),
        .reset_out  (core_reset)
    );

    fw_reset_sync u_apb_reset_sync (
        .clk        (pclk),
        .reset_n_in (presetn),
        .test_mode  (test_mode),
        .reset_out  (apb_reset)
    );

    fw_sync #(
        .BITS (1)
    ) u_core_state_sync (
        .clk      (pclk),
        .data_in  (core_reset),
        .data_out (core_in_reset_p)
    );

    // ========================================================================
    // Interconnect
    // ========================================================================

    // capture register
    wire         ingress_ready;
    wire         cap_valid;
    wire [255:0] cap_data;
    wire [31:0]  cap_keep;
    wire         cap_last;
    wire [10:0]  cap_user;
    wire         cap_first;
    wire         short_frame;

    // parse window
    wire [WINDOW_BITS-1:0] window;
    wire                   win_done;
    wire [20*8-1:0]        sel_offset;
    wire [20*8-1:0]        sel_mask;
    wire [2:0]             frame_profile;
    wire                   frame_no_profile;

    // key
    wire         key_valid;
    wire [127:0] key;
    wire [31:0]  fresh;
    wire [2:0]   key_profile;
    wire         key_no_profile;

    // hash
    wire         hash_valid;
    wire [9:0]   bucket;
    wire [9:0]   base;
    wire [127:0] hash_key;
    wire [31:0]  hash_fresh;
    wire [2:0]   hash_profile;
    wire         hash_no_profile;

    // lookup result
    wire         slot_frame;
    wire [9:0]   slot_index;
    wire         res_valid;
    wire [9:0]   res_index;
    wire         res_key_match;
    wire [63:0]  res_policy;
    wire [2:0]   res_profile;
    wire         res_no_profile;
    wire [31:0]  res_fresh;

    // aging
    wire         age_request;
    wire [9:0]   age_index;
    wire         age_taken;
    wire         aged;

    // verdict
    wire         verdict_valid;
    wire [2:0]   verdict_code;
    wire [9:0]   verdict_index;
    wire [7:0]   verdict_tag;
    wire         verdict_forward;
    wire [7:0]   count_pulse;

    // configuration
    wire                ctrl_enable;
    wire                ctrl_monitor;
    wire                age_enable;
    wire [19:0]         seed;
    wire [9:0]          age_timeout;
    wire [10:0]         now;
    wire [8*17-1:0]     cfg_match;
    wire [8*20*17-1:0]  cfg_sel;

    // table engine
    wire         tbl_req;
    wire [1:0]   tbl_table;
    wire         tbl_write;
    wire [9:0]   tbl_index;
    wire [127:0] tbl_wdata;
    wire         tbl_lookup_done;
    wire [127:0] tbl_lookup_rdata;
    wire         tbl_state_done;
    wire [63:0]  tbl_state_rdata;

    // register handshake
    wire         req;
    wire [15:0]  req_addr;
    wire [31:0]  req_wdata;
    wire         req_write;
    wire         ack;
    wire [31:0]  resp_rdata;
    wire         resp_error;

    // ========================================================================
    // Frame path
    // ========================================================================

    fw_ingress u_ingress (
        .clk           (clk),
        .core_reset    (core_reset),
        .port_reset_n  (rst_n),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tkeep  (s_axis_tkeep),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tuser  (s_axis_tuser),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tready (s_axis_tready),
        .ingress_ready (ingress_ready),
        .cap_valid     (cap_valid),
        .cap_data      (cap_data),
        .cap_keep      (cap_keep),
        .cap_last      (cap_last),
        .cap_user      (cap_user),
        .cap_first     (cap_first),
        .short_frame   (short_frame)
    );

    fw_parse_window #(
        .PARSE_WINDOW_BYTES (PARSE_WINDOW_BYTES)
    ) u_parse_window (
        .clk              (clk),
        .core_reset       (core_reset),
        .scan_en          (scan_en),
        .cap_valid        (cap_valid),
        .cap_data         (cap_data),
        .cap_keep         (cap_keep),
        .cap_last         (cap_last),
        .cap_first        (cap_first),
        .cfg_match        (cfg_match),
        .cfg_sel          (cfg_sel),
        .window           (window),
        .win_done         (win_done),
        .sel_offset       (sel_offset),
        .sel_mask         (sel_mask),
        .frame_profile    (frame_profile),
        .frame_no_profile (frame_no_profile)
    );

    fw_byte_xbar #(
        .PARSE_WINDOW_BYTES (PARSE_WINDOW_BYTES)
    ) u_byte_xbar (
        .clk              (clk),
        .core_reset       (core_reset),
        .window           (window),
        .win_done         (win_done),
        .sel_offset       (sel_offset),
        .sel_mask         (sel_mask),
        .frame_profile    (frame_profile),
        .frame_no_profile (frame_no_profile),
        .key_valid        (key_valid),
        .key              (key),
        .fresh            (fresh),
        .key_profile      (key_profile),
        .key_no_profile   (key_no_profile)
    );

    fw_hash u_hash (
        .clk             (clk),
        .core_reset      (core_reset),
        .key_valid       (key_valid),
        .key             (key),
        .fresh           (fresh),
        .key_profile     (key_profile),
        .key_no_profile  (key_no_profile),
        .seed            (seed),
        .hash_valid      (hash_valid),
        .bucket          (bucket),
        .base            (base),
        .hash_key        (hash_key),
        .hash_fresh      (hash_fresh),
        .hash_profile    (hash_profile),
        .hash_no_profile (hash_no_profile)
    );

    fw_lookup u_lookup (
        .clk              (clk),
        .core_reset       (core_reset),
        .hash_valid       (hash_valid),
        .bucket           (bucket),
        .base             (base),
        .hash_key         (hash_key),
        .hash_fresh       (hash_fresh),
        .hash_profile     (hash_profile),
        .hash_no_profile  (hash_no_profile),
        .slot_frame       (slot_frame),
        .slot_index       (slot_index),
        .res_valid        (res_valid),
        .res_index        (res_index),
        .res_key_match    (res_key_match),
        .res_policy       (res_policy),
        .res_profile      (res_profile),
        .res_no_profile   (res_no_profile),
        .res_fresh        (res_fresh),
        .tbl_req          (tbl_req),
        .tbl_table        (tbl_table),
        .tbl_write        (tbl_write),
        .tbl_index        (tbl_index),
        .tbl_wdata        (tbl_wdata),
        .tbl_lookup_done  (tbl_lookup_done),
        .tbl_lookup_rdata (tbl_lookup_rdata)
    );

    fw_flow_state u_flow_state (
        .clk             (clk),
        .core_reset      (core_reset),
        .scan_en         (scan_en),
        .slot_frame      (slot_frame),
        .slot_index      (slot_index),
        .res_valid       (res_valid),
        .res_index       (res_index),
        .res_key_match   (res_key_match),
        .res_policy      (res_policy),
        .res_profile     (res_profile),
        .res_no_profile  (res_no_profile),
        .res_fresh       (res_fresh),
        .age_request     (age_request),
        .age_index       (age_index),
        .age_taken       (age_taken),
        .aged            (aged),
        .tbl_req         (tbl_req),
        .tbl_table       (tbl_table),
        .tbl_write       (tbl_write),
        .tbl_index       (tbl_index),
        .tbl_wdata       (tbl_wdata[63:0]),
        .tbl_state_done  (tbl_state_done),
        .tbl_state_rdata (tbl_state_rdata),
        .now             (now),
        .ctrl_enable     (ctrl_enable),
        .ctrl_monitor    (ctrl_monitor),
        .age_timeout     (age_timeout),
        .age_enable      (age_enable),
        .verdict_valid   (verdict_valid),
        .verdict_code    (verdict_code),
        .verdict_index   (verdict_index),
        .verdict_tag     (verdict_tag),
        .verdict_forward (verdict_forward),
        .count_pulse     (count_pulse)
    );

    fw_aging u_aging (
        .clk         (clk),
        .core_reset  (core_reset),
        .age_taken   (age_taken),
        .age_request (age_request),
        .age_index   (age_index)
    );

    fw_delay_line #(
        .PARSE_WINDOW_BYTES (PARSE_WINDOW_BYTES)
    ) u_delay_line (
        .clk             (clk),
        .core_reset      (core_reset),
        .port_reset_n    (rst_n),
        .s_axis_tvalid   (s_axis_tvalid),
        .cap_valid       (cap_valid),
        .cap_data        (cap_data),
        .cap_keep        (cap_keep),
        .cap_last        (cap_last),
        .cap_user        (cap_user),
        .verdict_valid   (verdict_valid),
        .verdict_code    (verdict_code),
        .verdict_index   (verdict_index),
        .verdict_tag     (verdict_tag),
        .verdict_forward (verdict_forward),
        .ingress_ready   (ingress_ready),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tkeep    (m_axis_tkeep),
        .m_axis_tlast    (m_axis_tlast),
        .m_axis_tuser    (m_axis_tuser),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tready   (m_axis_tready)
    );

    // ========================================================================
    // Register access
    // ========================================================================

    fw_apb_if u_apb_if (
        .pclk            (pclk),
        .apb_reset       (apb_reset),
        .port_reset_n    (presetn),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .core_in_reset_p (core_in_reset_p),
        .req             (req),
        .req_addr        (req_addr),
        .req_wdata       (req_wdata),
        .req_write       (req_write),
        .ack             (ack),
        .resp_rdata      (resp_rdata),
        .resp_error      (resp_error)
    );

    fw_csr u_csr (
        .clk              (clk),
        .core_reset       (core_reset),
        .scan_en          (scan_en),
        .req              (req),
        .req_addr         (req_addr),
        .req_wdata        (req_wdata),
        .req_write        (req_write),
        .ack              (ack),
        .resp_rdata       (resp_rdata),
        .resp_error       (resp_error),
        .ctrl_enable      (ctrl_enable),
        .ctrl_monitor     (ctrl_monitor),
        .age_enable       (age_enable),
        .seed             (seed),
        .age_timeout      (age_timeout),
        .now              (now),
        .cfg_match        (cfg_match),
        .cfg_sel          (cfg_sel),
        .tbl_req          (tbl_req),
        .tbl_table        (tbl_table),
        .tbl_write        (tbl_write),
        .tbl_index        (tbl_index),
        .tbl_wdata        (tbl_wdata),
        .tbl_lookup_done  (tbl_lookup_done),
        .tbl_lookup_rdata (tbl_lookup_rdata),
        .tbl_state_done   (tbl_state_done),
        .tbl_state_rdata  (tbl_state_rdata),
        .short_frame      (short_frame),
        .count_pulse      (count_pulse),
        .aged             (aged),
        .age_index        (age_index)
    );

    // ========================================================================
    // Scan
    // ========================================================================

    // The chains are stitched in the layout, which rewires these ports
    assign scan_out = 16'd0;

endmodule

`default_nettype wire
