// ----------------------------------------------------------------------------
// fw_apb_if.v  APB slave and request side of the handshake
// ----------------------------------------------------------------------------
`default_nettype none

module fw_apb_if (
    input  wire        pclk,
    input  wire        apb_reset,
    input  wire        port_reset_n,

    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [15:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output wire        apb_pready,
    output reg         apb_pslverr,

    input  wire        core_in_reset_p,

    output reg         req,
    output reg  [15:0] req_addr,
    output reg  [31:0] req_wdata,
    output reg         req_write,
    input  wire        ack,
    input  wire [31:0] resp_rdata,
    input  wire        resp_error
);

    wire ack_sync;
    reg  ready;

    fw_sync #(
        .BITS (1)
    ) u_ack_sync (
        .clk      (pclk),
        .data_in  (ack),
        .data_out (ack_sync)
    );

    // Access phase start
    wire access_start   = apb_psel & apb_penable & ~ready & ~req;
    wire refuse_access  = access_start & core_in_reset_p;
    wire launch_request = access_start & ~core_in_reset_p & ~ack_sync;
    wire response_seen  = req & ack_sync;

    // Request and ready
    always @(posedge pclk) begin
        if (apb_reset) begin
            req   <= 1'b0;
            ready <= 1'b0;
        end else begin
            if (launch_request)
                req <= 1'b1;
            else if (response_seen)
                req <= 1'b0;

            ready <= refuse_access | response_seen;
        end
    end

    // Held request fields
    always @(posedge pclk) begin
        if (launch_request) begin
            req_addr  <= apb_paddr;
            req_wdata <= apb_pwdata;
            req_write <= apb_pwrite;
        end
    end

    // Response capture
    always @(posedge pclk) begin
        if (apb_reset)
            apb_pslverr <= 1'b0;
        else if (refuse_access)
            apb_pslverr <= 1'b1;
        else if (response_seen)
            apb_pslverr <= resp_error;
    end

    always @(posedge pclk) begin
        if (refuse_access)
            apb_prdata <= 32'd0;
        else if (response_seen)
            apb_prdata <= resp_rdata;
    end

    // The raw port closes the ready at once, ahead of the synchronized reset
    assign apb_pready = ready & port_reset_n;

endmodule

`default_nettype wire
