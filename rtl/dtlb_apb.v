// ----------------------------------------------------------------------------
// dtlb_apb.v   APB slave on pclk with crossing to clk
// ----------------------------------------------------------------------------

module dtlb_apb (
    // APB
    input  wire        pclk,
    input  wire        presetn,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output reg         apb_pready,
    output reg         apb_pslverr,

    // core clock
    input  wire        clk,
    input  wire        rst,

    // control
    output wire        ctrl_ptt_enable,
    output wire        ctrl_pfb_enable,
    output wire        ctrl_dead_enable,

    // maintenance request
    output wire        maint_req_valid,
    input  wire        maint_req_ready,
    output wire [2:0]  maint_req_op,
    output wire [15:0] maint_req_asid,
    output wire [35:0] maint_req_vpn,

    // status
    input  wire        status_maint_busy,
    input  wire        status_init_done,
    input  wire        status_two_mb_flag,
    input  wire [15:0] status_cur_asid,

    // events
    input  wire [1:0]  ev_ptt_hit,
    input  wire [1:0]  ev_l1_hit,
    input  wire [1:0]  ev_miss,
    input  wire [1:0]  ev_replay,
    input  wire        ev_walk,
    input  wire        ev_pfb_hit,
    input  wire        ev_train_drop
);

    // ------------------------------------------------------------------------
    // Reset and synchronizers
    // ------------------------------------------------------------------------

    wire        prst;
    wire        ack;
    wire        ack_sync;
    wire        busy_reset;
    wire        busy_reset_sync;
    wire [31:0] ack_rdata;

    dtlb_reset_sync u_prst_sync (
        .clk      (pclk),
        .rst_in_n (presetn),
        .rst      (prst)
    );

    dtlb_sync #(.WIDTH(1)) u_ack_sync (
        .clk (pclk),
        .d   (ack),
        .q   (ack_sync)
    );

    dtlb_sync #(.WIDTH(1)) u_busy_reset_sync (
        .clk (pclk),
        .d   (busy_reset),
        .q   (busy_reset_sync)
    );

    // ------------------------------------------------------------------------
    // Transfer control
    // ------------------------------------------------------------------------

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] WAIT = 2'd1;
    localparam [1:0] REQ  = 2'd2;
    localparam [1:0] RESP = 2'd3;

    reg  [1:0]  state;
    reg         req;
    reg         req_write;
    reg  [9:0]  req_addr;
    reg  [31:0] req_wdata;
    reg  [1:0]  settle;
    reg         reset_seen;

    // After presetn, ack_sync and busy_reset_sync can still show levels from
    // before the clk side saw the abandoned req fall. Nothing is decided for
    // two pclk cycles, which covers that response at 850 MHz.
    wire        settled    = settle[1];
    wire        begin_xfer = (state == IDLE) & apb_psel;
    wire        waiting    = begin_xfer | (state == WAIT);

    always_ff @(posedge pclk) begin
        if (prst) begin
            state       <= IDLE;
            req         <= 1'b0;
            settle      <= 2'b00;
            reset_seen  <= 1'b0;
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata  <= 32'd0;
        end else begin
            settle      <= {settle[0], 1'b1};
            reset_seen  <= settled & busy_reset_sync;
            apb_pready  <= 1'b0;
            apb_pslverr <= 1'b0;

            if (waiting) begin
                if (~settled) begin
                    state       <= WAIT;
                end else if (busy_reset_sync) begin
                    state       <= RESP;
                    apb_pready  <= 1'b1;
                    apb_pslverr <= 1'b1;
                    apb_prdata  <= 32'd0;
                end else if (~ack_sync) begin
                    state       <= REQ;
                    req         <= 1'b1;
                end else begin
                    state       <= WAIT;
                end
            end

            // an ack seen together with busy_reset still completes, because
            // the clk side performed the access before its reset
            if (state == REQ) begin
                if (ack_sync) begin
                    state       <= RESP;
                    req         <= 1'b0;
                    apb_pready  <= 1'b1;
                    apb_prdata  <= req_write ? 32'd0 : ack_rdata;
                end else if (busy_reset_sync) begin
                    state       <= RESP;
                    req         <= 1'b0;
                    apb_pready  <= 1'b1;
                    apb_pslverr <= 1'b1;
                    apb_prdata  <= 32'd0;
                end
            end

            if (state == RESP)
                state <= IDLE;
        end
    end

    // Held fields have no reset, so that a presetn while the clk side samples
    // them leaves the old, stable values in place.
    always_ff @(posedge pclk) begin
        if (~prst & begin_xfer) begin
            req_write <= apb_pwrite;
            req_addr  <= apb_paddr[11:2];
            req_wdata <= apb_pwdata;
        end
    end

    // ------------------------------------------------------------------------
    // Registers on clk
    // ------------------------------------------------------------------------

    dtlb_apb_regs u_regs (
        .clk                (clk),
        .rst                (rst),
        .req                (req),
        .req_write          (req_write),
        .req_addr           (req_addr),
        .req_wdata          (req_wdata),
        .ack                (ack),
        .ack_rdata          (ack_rdata),
        .busy_reset         (busy_reset),
        .reset_seen         (reset_seen),
        .ctrl_ptt_enable    (ctrl_ptt_enable),
        .ctrl_pfb_enable    (ctrl_pfb_enable),
        .ctrl_dead_enable   (ctrl_dead_enable),
        .maint_req_valid    (maint_req_valid),
        .maint_req_ready    (maint_req_ready),
        .maint_req_op       (maint_req_op),
        .maint_req_asid     (maint_req_asid),
        .maint_req_vpn      (maint_req_vpn),
        .status_maint_busy  (status_maint_busy),
        .status_init_done   (status_init_done),
        .status_two_mb_flag (status_two_mb_flag),
        .status_cur_asid    (status_cur_asid),
        .ev_ptt_hit         (ev_ptt_hit),
        .ev_l1_hit          (ev_l1_hit),
        .ev_miss            (ev_miss),
        .ev_replay          (ev_replay),
        .ev_walk            (ev_walk),
        .ev_pfb_hit         (ev_pfb_hit),
        .ev_train_drop      (ev_train_drop)
    );

endmodule
