// ----------------------------------------------------------------------------
// dtlb_apb_regs.v   Control, status and counter registers on clk
// ----------------------------------------------------------------------------

module dtlb_apb_regs (
    input  wire        clk,
    input  wire        rst,

    // handshake from the pclk side
    input  wire        req,
    input  wire        req_write,
    input  wire [9:0]  req_addr,
    input  wire [31:0] req_wdata,
    output reg         ack,
    output reg  [31:0] ack_rdata,
    output reg         busy_reset,
    input  wire        reset_seen,

    // control
    output reg         ctrl_ptt_enable,
    output reg         ctrl_pfb_enable,
    output reg         ctrl_dead_enable,

    // maintenance request
    output reg         maint_req_valid,
    input  wire        maint_req_ready,
    output reg  [2:0]  maint_req_op,
    output reg  [15:0] maint_req_asid,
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
    // Register map
    // ------------------------------------------------------------------------

    localparam [31:0] ID_VALUE     = 32'h5044_0001;

    localparam [9:0]  ADDR_ID      = 10'h000;
    localparam [9:0]  ADDR_CTRL    = 10'h001;
    localparam [9:0]  ADDR_STATUS  = 10'h002;
    localparam [9:0]  ADDR_MAINT   = 10'h003;
    localparam [9:0]  ADDR_ASID    = 10'h004;
    localparam [9:0]  ADDR_VPN_LO  = 10'h005;
    localparam [9:0]  ADDR_VPN_HI  = 10'h006;
    localparam [9:0]  ADDR_COUNT   = 10'h008;
    localparam [9:0]  ADDR_END     = 10'h00F;

    localparam        COUNTERS     = 7;

    // ------------------------------------------------------------------------
    // Request synchronizer
    // ------------------------------------------------------------------------

    wire req_sync;
    wire reset_seen_sync;

    dtlb_sync #(.WIDTH(1)) u_req_sync (
        .clk (clk),
        .d   (req),
        .q   (req_sync)
    );

    dtlb_sync #(.WIDTH(1)) u_reset_seen_sync (
        .clk (clk),
        .d   (reset_seen),
        .q   (reset_seen_sync)
    );

    // The pclk side holds address and data from the edge that raises req, so
    // they are stable here once req_sync is high.
    reg  reset_owed;

    wire start       = req_sync & ~ack & ~maint_req_valid & ~busy_reset & ~reset_owed;
    wire start_rd    = start & ~req_write;
    wire start_wr    = start & req_write;

    wire count_clear = start_wr & (req_addr >= ADDR_COUNT) & (req_addr < ADDR_END);

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    // busy_reset is a four-phase handshake with reset_seen. It falls only once
    // the pclk side has seen it and withdrawn its request, so every transfer
    // that meets rst_n ends with an error unless it was performed before.
    // It rises again only after the pclk side has seen it low, and a reset
    // that comes earlier is owed until then. These three flops are not reset
    // by rst, since they must carry a reset across another one, and they
    // settle while presetn holds reset_seen low.
    reg  release_pending;

    wire reset_asked   = rst | reset_owed;
    wire reset_release = busy_reset & reset_seen_sync & ~req_sync & ~rst;
    wire busy_next     = (busy_reset & ~reset_release) | (reset_asked & ~release_pending);

    always_ff @(posedge clk) begin
        busy_reset      <= busy_next;
        reset_owed      <= reset_asked & ~busy_next;
        release_pending <= reset_release | (release_pending & reset_seen_sync);
    end

    // An ack raised before rst_n is kept until req falls, so a transfer
    // performed before the reset still ends normally. A MAINT write that
    // loses its req while it waits for the engine is still issued, but gets
    // no ack, because the next req may already be a new access.
    reg  req_dropped;

    always_ff @(posedge clk) begin
        if (rst) begin
            ack             <= ack & req_sync;
            maint_req_valid <= 1'b0;
            req_dropped     <= 1'b0;
        end else begin
            if (ack & ~req_sync)
                ack <= 1'b0;
            else if (start & ~(req_write & (req_addr == ADDR_MAINT)))
                ack <= 1'b1;
            else if (maint_req_valid & maint_req_ready)
                ack <= req_sync & ~req_dropped;

            if (start_wr & (req_addr == ADDR_MAINT))
                maint_req_valid <= 1'b1;
            else if (maint_req_ready)
                maint_req_valid <= 1'b0;

            if (maint_req_valid & maint_req_ready)
                req_dropped <= 1'b0;
            else if (maint_req_valid & ~req_sync)
                req_dropped <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Control and maintenance registers
    // ------------------------------------------------------------------------

    reg  [31:0] vpn_low;
    reg  [3:0]  vpn_high;

    always_ff @(posedge clk) begin
        if (rst) begin
            ctrl_ptt_enable  <= 1'b1;
            ctrl_pfb_enable  <= 1'b1;
            ctrl_dead_enable <= 1'b1;
            maint_req_op     <= 3'd0;
            maint_req_asid   <= 16'd0;
            vpn_low          <= 32'd0;
            vpn_high         <= 4'd0;
        end else if (start_wr) begin
            case (req_addr)
                ADDR_CTRL: begin
                    ctrl_ptt_enable  <= req_wdata[0];
                    ctrl_pfb_enable  <= req_wdata[1];
                    ctrl_dead_enable <= req_wdata[2];
                end
                ADDR_MAINT:  maint_req_op   <= req_wdata[2:0];
                ADDR_ASID:   maint_req_asid <= req_wdata[15:0];
                ADDR_VPN_LO: vpn_low        <= req_wdata;
                ADDR_VPN_HI: vpn_high       <= req_wdata[3:0];
                default:     ;
            endcase
        end
    end

    assign maint_req_vpn = {vpn_high, vpn_low};

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------

    // events are registered first, so the adders stay off the pipe and
    // miss-path timing
    reg  [1:0]  event_ptt_hit;
    reg  [1:0]  event_l1_hit;
    reg  [1:0]  event_miss;
    reg  [1:0]  event_replay;
    reg         event_walk;
    reg         event_pfb_hit;
    reg         event_train_drop;

    always_ff @(posedge clk) begin
        if (rst) begin
            event_ptt_hit    <= 2'd0;
            event_l1_hit     <= 2'd0;
            event_miss       <= 2'd0;
            event_replay     <= 2'd0;
            event_walk       <= 1'b0;
            event_pfb_hit    <= 1'b0;
            event_train_drop <= 1'b0;
        end else begin
            event_ptt_hit    <= ev_ptt_hit;
            event_l1_hit     <= ev_l1_hit;
            event_miss       <= ev_miss;
            event_replay     <= ev_replay;
            event_walk       <= ev_walk;
            event_pfb_hit    <= ev_pfb_hit;
            event_train_drop <= ev_train_drop;
        end
    end

    reg  [1:0]  step [0:COUNTERS-1];
    reg  [31:0] count [0:COUNTERS-1];

    always_comb begin
        step[0] = {event_ptt_hit[1] & event_ptt_hit[0], event_ptt_hit[1] ^ event_ptt_hit[0]};
        step[1] = {event_l1_hit[1]  & event_l1_hit[0],  event_l1_hit[1]  ^ event_l1_hit[0]};
        step[2] = {event_miss[1]    & event_miss[0],    event_miss[1]    ^ event_miss[0]};
        step[3] = {event_replay[1]  & event_replay[0],  event_replay[1]  ^ event_replay[0]};
        step[4] = {1'b0, event_walk};
        step[5] = {1'b0, event_pfb_hit};
        step[6] = {1'b0, event_train_drop};
    end

    // a clearing write drops the events of its own cycle
    integer i;

    always_ff @(posedge clk) begin
        for (i = 0; i < COUNTERS; i = i + 1) begin
            if (rst | count_clear)
                count[i] <= 32'd0;
            else
                count[i] <= count[i] + {30'd0, step[i]};
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    reg  [31:0] read_data;

    always_comb begin
        case (req_addr)
            ADDR_ID:     read_data = ID_VALUE;
            ADDR_CTRL:   read_data = {29'd0, ctrl_dead_enable, ctrl_pfb_enable, ctrl_ptt_enable};
            ADDR_STATUS: read_data = {status_cur_asid, 13'd0, status_two_mb_flag, status_init_done, status_maint_busy};
            ADDR_MAINT:  read_data = {29'd0, maint_req_op};
            ADDR_ASID:   read_data = {16'd0, maint_req_asid};
            ADDR_VPN_LO: read_data = vpn_low;
            ADDR_VPN_HI: read_data = {28'd0, vpn_high};
            10'h008:     read_data = count[0];
            10'h009:     read_data = count[1];
            10'h00A:     read_data = count[2];
            10'h00B:     read_data = count[3];
            10'h00C:     read_data = count[4];
            10'h00D:     read_data = count[5];
            10'h00E:     read_data = count[6];
            default:     read_data = 32'd0;
        endcase
    end

    // no reset, so the word stays stable for the pclk side across rst
    always_ff @(posedge clk) begin
        if (start_rd)
            ack_rdata <= read_data;
    end

endmodule
