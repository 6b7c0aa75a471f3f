// ----------------------------------------------------------------------------
// dtlb_maint.v   Maintenance engine and context switch
// ----------------------------------------------------------------------------

module dtlb_maint (
    input  wire        clk,
    input  wire        rst,
    input  wire        rst_ready,

    // maintenance port
    input  wire        inv_valid,
    output reg         inv_ready,
    input  wire [2:0]  inv_op,
    input  wire [15:0] inv_asid,
    input  wire [35:0] inv_vpn,
    output reg         inv_done,

    // APB maintenance register
    input  wire        maint_req_valid,
    output wire        maint_req_ready,
    input  wire [2:0]  maint_req_op,
    input  wire [15:0] maint_req_asid,
    input  wire [35:0] maint_req_vpn,

    // status
    output wire        maint_busy,
    output reg         init_done,

    // context and pipes
    output reg  [15:0] cur_asid,
    output reg         ptt_flush,
    output reg         refill_kill,

    // L1 invalidate
    output reg         l1_inv_valid,
    output reg  [1:0]  l1_inv_kind,
    output reg  [15:0] l1_inv_asid,
    output reg  [35:0] l1_inv_vpn,

    // miss path
    output reg         mp_hold,
    output reg         mp_op_valid,
    output wire [1:0]  mp_op_kind,
    output wire [15:0] mp_op_asid,
    output wire [35:0] mp_op_vpn,
    input  wire        mp_op_done,
    output reg         mp_commit,
    input  wire        mp_init_done
);

    // ------------------------------------------------------------------------
    // Operation select
    // ------------------------------------------------------------------------

    localparam [1:0] IDLE   = 2'd0;
    localparam [1:0] SINGLE = 2'd1;
    localparam [1:0] SWEEP  = 2'd2;
    localparam [1:0] COMMIT = 2'd3;

    localparam [2:0] OP_SWITCH = 3'd4;

    reg  [1:0]  state;
    reg  [1:0]  next_state;
    reg         from_port;

    // the port wins over the register when both wait
    wire        port_accept = inv_ready & inv_valid;
    wire        reg_accept  = inv_ready & ~inv_valid & maint_req_valid;
    wire        accept      = port_accept | reg_accept;

    wire [2:0]  new_op      = inv_valid ? inv_op   : maint_req_op;
    wire [15:0] new_asid    = inv_valid ? inv_asid : maint_req_asid;
    wire [35:0] new_vpn     = inv_valid ? inv_vpn  : maint_req_vpn;
    wire        new_inval   = ~new_op[2];
    wire        new_switch  = new_op == OP_SWITCH;

    wire        init_level  = init_done | mp_init_done;

    assign maint_req_ready = inv_ready & ~inv_valid;
    assign maint_busy      = state != IDLE;

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    always_comb begin
        next_state = state;
        case (state)
            IDLE:    if (accept) next_state = new_inval ? SWEEP : SINGLE;
            SINGLE:  next_state = IDLE;
            SWEEP:   if (mp_op_done) next_state = COMMIT;
            default: next_state = IDLE;
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            state     <= IDLE;
            from_port <= 1'b0;
            init_done <= 1'b0;
            inv_done  <= 1'b0;
        end else begin
            state     <= next_state;
            init_done <= init_level;
            inv_done  <= from_port & ((state == SINGLE) | (state == COMMIT));
            if (accept)
                from_port <= port_accept;
        end
    end

    always_ff @(posedge clk) begin
        if (rst_ready | rst)
            inv_ready <= 1'b0;
        else
            inv_ready <= init_level & (next_state == IDLE);
    end

    // ------------------------------------------------------------------------
    // Context switch
    // ------------------------------------------------------------------------

    // cur_asid and ptt_flush change at one edge, so a lookup that samples
    // the new ASID in S1 also sees the flush and never refills an old entry
    always_ff @(posedge clk) begin
        if (rst) begin
            cur_asid  <= 16'd0;
            ptt_flush <= 1'b0;
        end else begin
            ptt_flush <= accept & new_switch;
            if (accept & new_switch)
                cur_asid <= new_asid;
        end
    end

    // ------------------------------------------------------------------------
    // Invalidation
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            mp_hold      <= 1'b0;
            mp_op_valid  <= 1'b0;
            mp_commit    <= 1'b0;
            l1_inv_valid <= 1'b0;
            refill_kill  <= 1'b0;
        end else begin
            mp_hold      <= (next_state == SWEEP) | (next_state == COMMIT);
            mp_op_valid  <= accept & new_inval;
            mp_commit    <= (state == SWEEP) & mp_op_done;
            l1_inv_valid <= (state == SWEEP) & mp_op_done;
            refill_kill  <= (state == SWEEP) & mp_op_done;
        end
    end

    // fields reset as well to keep four-state simulation of their users clean
    always_ff @(posedge clk) begin
        if (rst) begin
            l1_inv_kind <= 2'd0;
            l1_inv_asid <= 16'd0;
            l1_inv_vpn  <= 36'd0;
        end else if (accept & new_inval) begin
            l1_inv_kind <= new_op[1:0];
            l1_inv_asid <= new_asid;
            l1_inv_vpn  <= new_vpn;
        end
    end

    assign mp_op_kind = l1_inv_kind;
    assign mp_op_asid = l1_inv_asid;
    assign mp_op_vpn  = l1_inv_vpn;

endmodule
