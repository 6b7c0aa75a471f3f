// ----------------------------------------------------------------------------
// dtlb_l2.v   L2 TLB slot pipeline, tag and data arrays, sweeps
// ----------------------------------------------------------------------------

module dtlb_l2 (
    input  wire         clk,
    input  wire         rst,

    // lookups from the miss queue
    input  wire         lookup_valid,
    input  wire [2:0]   lookup_entry,
    input  wire [35:0]  lookup_vpn,
    input  wire [15:0]  lookup_asid,
    input  wire [15:0]  lookup_pc_hash,
    output wire         lookup_grant,
    output reg          retry_valid,
    output reg  [2:0]   retry_entry,
    output reg          retry_copy,
    output reg  [7:0]   l2_done,

    // walks
    output reg          walk_push,
    output wire [2:0]   walk_push_entry,
    output wire [1:0]   walk_push_copy,
    input  wire         wfill_valid,
    input  wire [2:0]   wfill_entry,
    input  wire [1:0]   wfill_copy,
    input  wire [35:0]  wfill_vpn,
    input  wire [15:0]  wfill_asid,
    input  wire         wfill_global,
    input  wire         wfill_size,
    input  wire         wfill_dok,
    input  wire [7:0]   wfill_attr,
    input  wire [35:0]  wfill_ppn,
    output wire         wfill_grant,
    output wire         wfill_release,

    // prefetch buffer
    output wire         pfb_search_valid,
    output wire [35:0]  pfb_search_vpn,
    output wire [15:0]  pfb_search_asid,
    input  wire         pfb_hit,
    input  wire         pfb_global,
    input  wire         pfb_size,
    input  wire         pfb_dok,
    input  wire [7:0]   pfb_attr,
    input  wire [35:0]  pfb_ppn,
    output reg          pfb_use,
    output reg          pfb_free,

    // replacement unit
    output wire         rp_lookup,
    output wire         rp_fill,
    output wire         rp_writeback,
    output wire         rp_init,
    output wire         rp_train,
    output wire         rp_kill,
    output reg  [7:0]   rp_set,
    output wire [15:0]  rp_pc_hash,
    output wire [1:0]   rp_copy,
    output wire [7:0]   rp_kill_mask,
    input  wire [2:0]   rp_fill_way,
    output wire         rp_t3_hit,
    output wire [2:0]   rp_t3_hit_way,
    output reg          rp_t3_alloc,
    output wire [1:0]   rp_t3_alloc_copy,
    output wire [7:0]   rp_t3_tag_valid,
    output reg  [3:0]   rp_release_copy,
    input  wire [3:0]   copy_free,
    input  wire         wb_dirty,
    input  wire [7:0]   wb_set,
    input  wire         train_req,

    // maintenance
    input  wire         mp_hold,
    input  wire         mp_op_valid,
    input  wire [1:0]   mp_op_kind,
    input  wire [15:0]  mp_op_asid,
    input  wire [35:0]  mp_op_vpn,
    output reg          mp_op_done,
    output reg          mp_init_done,
    output reg          mp_two_mb_flag,
    output reg  [1:0]   op_kind,
    output reg  [15:0]  op_asid,
    output reg  [35:0]  op_vpn,

    // L1 fill
    output reg          f_valid,
    output reg  [35:0]  f_vpn,
    output reg  [15:0]  f_asid,
    output reg          f_global,
    output reg          f_size,
    output reg  [35:0]  f_ppn,
    output reg  [7:0]   f_attr,
    output reg          f_dok,

    output reg          ev_pfb_hit
);

    // ------------------------------------------------------------------------
    // Tag word  {16'b0, valid, dok, size, global, asid[15:0], vpn[35:8]}
    // Data word {20'b0, attr[7:0], ppn[35:0]}
    // ------------------------------------------------------------------------

    localparam TAG_VALID  = 47;
    localparam TAG_DOK    = 46;
    localparam TAG_SIZE   = 45;
    localparam TAG_GLOBAL = 44;


    // ------------------------------------------------------------------------
    // Prefetch-buffer fill register
    // ------------------------------------------------------------------------

    localparam PFILL_EMPTY   = 2'd0;
    localparam PFILL_PENDING = 2'd1;
    localparam PFILL_SLOT    = 2'd2;

    reg  [1:0]  pfill_state;
    reg  [2:0]  pfill_entry;
    reg  [1:0]  pfill_copy;
    reg  [35:0] pfill_vpn;
    reg  [15:0] pfill_asid;
    reg         pfill_global;
    reg         pfill_size;
    reg         pfill_dok;
    reg  [7:0]  pfill_attr;
    reg  [35:0] pfill_ppn;

    // ------------------------------------------------------------------------
    // Slot pipeline registers
    // ------------------------------------------------------------------------

    reg         t2_lookup;
    reg         t2_fill;
    reg         t2_maint;
    reg  [2:0]  t2_entry;
    reg  [35:0] t2_vpn;
    reg  [15:0] t2_asid;
    reg  [7:0]  t2_set;
    reg         t2_from_pfb;
    reg  [2:0]  t2_way;

    reg         t3_lookup;
    reg         t3_fill;
    reg  [2:0]  t3_entry;
    reg  [35:0] t3_vpn;
    reg  [15:0] t3_asid;
    reg  [7:0]  t3_set;
    reg         t3_from_pfb;
    reg  [2:0]  t3_way;
    reg  [7:0]  t3_hit_vector;
    reg  [7:0]  t3_tag_valid;
    reg  [7:0]  t3_global;
    reg  [7:0]  t3_size;
    reg  [7:0]  t3_dok;

    reg         t4_lookup;
    reg         t4_fill;
    reg  [2:0]  t4_entry;
    reg  [35:0] t4_vpn;
    reg  [15:0] t4_asid;
    reg         t4_from_pfb;
    reg  [2:0]  t4_way;
    reg         t4_global;
    reg         t4_size;
    reg         t4_dok;

    reg  [2:0]  f_entry;

    wire [63:0] tag_rdata  [0:7];
    wire [63:0] data_rdata [0:7];

    // ------------------------------------------------------------------------
    // Maintenance and initialization state
    // ------------------------------------------------------------------------

    localparam MODE_IDLE   = 3'd0;
    localparam MODE_BLIND  = 3'd1;
    localparam MODE_SWEEP  = 3'd2;
    localparam MODE_PROBE  = 3'd3;
    localparam MODE_FINISH = 3'd4;

    localparam STEP_READ  = 2'd0;
    localparam STEP_WAIT  = 2'd1;
    localparam STEP_CHECK = 2'd2;

    reg         init_active;
    reg  [7:0]  init_set;
    reg  [2:0]  maint_mode;
    reg  [1:0]  maint_step;
    reg  [7:0]  maint_set;
    reg  [7:0]  maint_mask;
    reg         sweep_two_mb_seen;
    reg         sweep_two_mb_fill;

    wire        maint_read  = ((maint_mode == MODE_SWEEP) || (maint_mode == MODE_PROBE)) && (maint_step == STEP_READ);
    wire        maint_write = (maint_mode == MODE_BLIND)
                           || (((maint_mode == MODE_SWEEP) || (maint_mode == MODE_PROBE))
                               && (maint_step == STEP_CHECK) && (maint_mask != 8'd0));

    // ------------------------------------------------------------------------
    // Third-cycle lookup decision
    // ------------------------------------------------------------------------

    reg  [2:0]  hit_way;
    reg  [1:0]  free_copy;

    always_comb begin
        hit_way = 3'd0;
        for (integer w = 7; w >= 0; w = w - 1) begin
            if (t3_hit_vector[w]) begin
                hit_way = w[2:0];
            end
        end
        free_copy = 2'd0;
        for (integer w = 3; w >= 0; w = w - 1) begin
            if (copy_free[w]) begin
                free_copy = w[1:0];
            end
        end
    end

    wire        t3_hit         = t3_lookup && (|t3_hit_vector);
    wire        copy_available = |copy_free;
    wire        t3_miss        = t3_lookup && !(|t3_hit_vector);
    wire        take_pfb       = t3_miss && !mp_hold && pfb_hit && copy_available && (pfill_state == PFILL_EMPTY);
    wire        take_walk      = t3_miss && !mp_hold && !pfb_hit && copy_available;

    always_comb begin
        retry_valid = t3_miss && !take_pfb && !take_walk;
        retry_entry = t3_entry;
        retry_copy  = !mp_hold && !copy_available;
        walk_push   = take_walk;
        rp_t3_alloc = take_pfb || take_walk;
        pfb_use     = take_pfb;
        pfb_free    = t3_hit && pfb_hit;
    end

    assign walk_push_entry  = t3_entry;
    assign walk_push_copy   = free_copy;
    assign rp_t3_hit        = t3_hit;
    assign rp_t3_hit_way    = hit_way;
    assign rp_t3_alloc_copy = free_copy;
    assign rp_t3_tag_valid  = t3_tag_valid;

    // ------------------------------------------------------------------------
    // Slot arbiter
    // ------------------------------------------------------------------------

    wire        pfill_waiting  = pfill_state == PFILL_PENDING;
    wire [7:0]  pfill_set      = pfill_vpn[7:0];
    wire [7:0]  wfill_set      = wfill_vpn[7:0];

    // a fill may not meet a lookup of its set still in its second or third cycle,
    // because both would update the pending set words at the same edge
    wire        pfill_blocked  = (t2_lookup && (t2_set == pfill_set)) || (t3_lookup && (t3_set == pfill_set));
    wire        wfill_blocked  = (t2_lookup && (t2_set == wfill_set)) || (t3_lookup && (t3_set == wfill_set));
    // a waiting prefetch fill goes first, so the copy and victim select depend on flops only
    wire        pfill_ok       = pfill_waiting && !pfill_blocked;
    wire        wfill_ok       = !pfill_waiting && wfill_valid && !wfill_blocked;

    // write back an older dirty word now, because a hit in its third cycle needs the buffer
    wire        forced_wb      = t3_hit && wb_dirty && (wb_set != t3_set);

    wire        grant_init     = init_active;
    wire        grant_wb_force = !grant_init && forced_wb;
    wire        grant_maint    = !grant_init && !forced_wb && (maint_read || maint_write);
    wire        fill_allowed   = !grant_init && !forced_wb && !(maint_read || maint_write) && !mp_hold;
    wire        grant_fill     = fill_allowed && (pfill_ok || wfill_ok);
    wire        fill_from_pfb  = pfill_waiting;
    wire        grant_lookup   = fill_allowed && !(pfill_ok || wfill_ok) && lookup_valid;
    wire        slot_taken     = grant_init || grant_wb_force || grant_maint || grant_fill || grant_lookup;
    wire        grant_wb_idle  = !slot_taken && wb_dirty;
    wire        grant_train    = !slot_taken && !wb_dirty && train_req;

    assign lookup_grant  = grant_lookup;
    assign wfill_grant   = grant_fill && !fill_from_pfb;

    assign rp_lookup     = grant_lookup;
    assign rp_fill       = grant_fill;
    assign rp_writeback  = grant_wb_force || grant_wb_idle;
    assign rp_init       = grant_init;
    assign rp_train      = grant_train;
    assign rp_kill       = grant_maint && maint_write;
    assign rp_pc_hash    = lookup_pc_hash;
    assign rp_copy       = pfill_waiting ? pfill_copy : wfill_copy;
    assign rp_kill_mask  = (maint_mode == MODE_BLIND) ? 8'hff : maint_mask;

    always_comb begin
        if (grant_init) begin
            rp_set = init_set;
        end else if (grant_maint) begin
            rp_set = maint_set;
        end else begin
            rp_set = lookup_vpn[7:0];
        end
    end

    // ------------------------------------------------------------------------
    // Fill source select
    // ------------------------------------------------------------------------

    wire [35:0] fill_vpn    = fill_from_pfb ? pfill_vpn    : wfill_vpn;
    wire [15:0] fill_asid   = fill_from_pfb ? pfill_asid   : wfill_asid;
    wire        fill_global = fill_from_pfb ? pfill_global : wfill_global;
    wire        fill_size   = fill_from_pfb ? pfill_size   : wfill_size;
    wire        fill_dok    = fill_from_pfb ? pfill_dok    : wfill_dok;
    wire [63:0] fill_tag    = {16'd0, 1'b1, fill_dok, fill_size, fill_global, fill_asid, fill_vpn[35:8]};

    wire [7:0]  t3_src_attr = t3_from_pfb ? pfill_attr : wfill_attr;
    wire [35:0] t3_src_ppn  = t3_from_pfb ? pfill_ppn  : wfill_ppn;

    // ------------------------------------------------------------------------
    // Tag macros, first cycle
    // ------------------------------------------------------------------------

    reg  [7:0]  tag_en;
    reg         tag_we;
    reg  [7:0]  tag_addr;
    reg  [63:0] tag_wdata;

    always_comb begin
        tag_en    = 8'd0;
        tag_we    = 1'b0;
        tag_addr  = lookup_vpn[7:0];
        tag_wdata = 64'd0;
        if (grant_init) begin
            tag_en   = 8'hff;
            tag_we   = 1'b1;
            tag_addr = init_set;
        end else if (grant_maint) begin
            tag_en   = maint_write ? rp_kill_mask : 8'hff;
            tag_we   = maint_write;
            tag_addr = maint_set;
        end else if (grant_fill) begin
            tag_en    = 8'd1 << rp_fill_way;
            tag_we    = 1'b1;
            tag_addr  = fill_vpn[7:0];
            tag_wdata = fill_tag;
        end else if (grant_lookup) begin
            tag_en   = 8'hff;
        end
    end

    // ------------------------------------------------------------------------
    // Data macros, third cycle
    // ------------------------------------------------------------------------

    reg  [7:0]  data_en;

    always_comb begin
        data_en = 8'd0;
        if (t3_hit) begin
            data_en[hit_way] = 1'b1;
        end
        if (t3_fill) begin
            data_en[t3_way] = 1'b1;
        end
    end

    wire [63:0] data_wdata = {20'd0, t3_src_attr, t3_src_ppn};

    genvar g;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_way
            dtlb_sram_256x64 u_tag (
                .clk   (clk),
                .en    (tag_en[g]),
                .we    (tag_we),
                .addr  (tag_addr),
                .wdata (tag_wdata),
                .rdata (tag_rdata[g])
            );

            dtlb_sram_256x64 u_data (
                .clk   (clk),
                .en    (data_en[g]),
                .we    (t3_fill),
                .addr  (t3_set),
                .wdata (data_wdata),
                .rdata (data_rdata[g])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Second cycle: tag compare
    // ------------------------------------------------------------------------

    reg  [7:0]  hit_vector;
    reg  [7:0]  tag_valid;
    reg  [7:0]  kill_vector;
    reg  [7:0]  two_mb_left;
    reg  [63:0] tag;
    reg         va_match;
    reg         asid_match;

    // the compare stays flat (equality, then one AND) so that the hit vector can be registered
    always_comb begin
        for (integer w = 0; w < 8; w = w + 1) begin
            tag            = tag_rdata[w];
            tag_valid[w]   = tag[TAG_VALID];
            hit_vector[w]  = tag[TAG_VALID]
                          && (tag[27:1] == t2_vpn[35:9])
                          && (tag[TAG_SIZE] || (tag[0] == t2_vpn[8]))
                          && (tag[TAG_GLOBAL] || (tag[43:28] == t2_asid));
            va_match       = tag[TAG_SIZE] ? (tag[27:1] == op_vpn[35:9])
                                           : ((tag[27:0] == op_vpn[35:8]) && (t2_set == op_vpn[7:0]));
            asid_match     = tag[43:28] == op_asid;
            case (op_kind)
                2'd1:    kill_vector[w] = tag[TAG_VALID] && !tag[TAG_GLOBAL] && asid_match;
                2'd2:    kill_vector[w] = tag[TAG_VALID] && va_match;
                default: kill_vector[w] = tag[TAG_VALID] && va_match && (tag[TAG_GLOBAL] || asid_match);
            endcase
            two_mb_left[w] = tag[TAG_VALID] && tag[TAG_SIZE] && !kill_vector[w];
        end
    end

    assign pfb_search_valid = t2_lookup;
    assign pfb_search_vpn   = t2_vpn;
    assign pfb_search_asid  = t2_asid;

    // ------------------------------------------------------------------------
    // Pipeline registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            t2_lookup <= 1'b0;
            t2_fill   <= 1'b0;
            t2_maint  <= 1'b0;
            t3_lookup <= 1'b0;
            t3_fill   <= 1'b0;
            t4_lookup <= 1'b0;
            t4_fill   <= 1'b0;
        end else begin
            t2_lookup <= grant_lookup;
            t2_fill   <= grant_fill;
            t2_maint  <= grant_maint && maint_read;
            t3_lookup <= t2_lookup;
            t3_fill   <= t2_fill;
            t4_lookup <= t3_hit;
            t4_fill   <= t3_fill;
        end
    end

    always_ff @(posedge clk) begin
        if (grant_lookup) begin
            t2_entry <= lookup_entry;
            t2_vpn   <= lookup_vpn;
            t2_asid  <= lookup_asid;
            t2_set   <= lookup_vpn[7:0];
        end else if (grant_fill) begin
            t2_set      <= fill_vpn[7:0];
            t2_from_pfb <= fill_from_pfb;
            t2_way      <= rp_fill_way;
        end else if (grant_maint) begin
            t2_set <= maint_set;
        end

        t3_entry      <= t2_entry;
        t3_vpn        <= t2_vpn;
        t3_asid       <= t2_asid;
        t3_set        <= t2_set;
        t3_from_pfb   <= t2_from_pfb;
        t3_way        <= t2_way;
        t3_hit_vector <= t2_lookup ? hit_vector : 8'd0;
        t3_tag_valid  <= tag_valid;
        for (integer w = 0; w < 8; w = w + 1) begin
            t3_global[w] <= tag_rdata[w][TAG_GLOBAL];
            t3_size[w]   <= tag_rdata[w][TAG_SIZE];
            t3_dok[w]    <= tag_rdata[w][TAG_DOK];
        end

        t4_entry    <= t3_entry;
        t4_vpn      <= t3_vpn;
        t4_asid     <= t3_asid;
        t4_from_pfb <= t3_from_pfb;
        t4_way      <= t3_fill ? t3_way : hit_way;
        t4_global   <= t3_global[hit_way];
        t4_size     <= t3_size[hit_way];
        t4_dok      <= t3_dok[hit_way];
    end

    // ------------------------------------------------------------------------
    // Prefetch-buffer fill register control
    // ------------------------------------------------------------------------

    wire        pfill_cancel  = pfill_waiting && mp_hold;
    wire        pfill_release = t4_fill && t4_from_pfb;

    assign wfill_release = t4_fill && !t4_from_pfb;

    always_ff @(posedge clk) begin
        if (rst) begin
            pfill_state <= PFILL_EMPTY;
        end else if (take_pfb) begin
            pfill_state <= PFILL_PENDING;
        end else if (grant_fill && fill_from_pfb) begin
            pfill_state <= PFILL_SLOT;
        end else if (pfill_cancel || pfill_release) begin
            pfill_state <= PFILL_EMPTY;
        end
    end

    always_ff @(posedge clk) begin
        if (take_pfb) begin
            pfill_entry  <= t3_entry;
            pfill_copy   <= free_copy;
            pfill_vpn    <= t3_vpn;
            pfill_asid   <= t3_asid;
            pfill_global <= pfb_global;
            pfill_size   <= pfb_size;
            pfill_dok    <= pfb_dok;
            pfill_attr   <= pfb_attr;
            pfill_ppn    <= pfb_ppn;
        end
    end

    always_comb begin
        l2_done         = 8'd0;
        rp_release_copy = 4'd0;
        if (f_valid) begin
            l2_done[f_entry] = 1'b1;
        end
        if (pfill_cancel) begin
            l2_done[pfill_entry]        = 1'b1;
            rp_release_copy[pfill_copy] = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // L1 fill register, fifth cycle
    // ------------------------------------------------------------------------

    wire [43:0] read_xlat = data_rdata[t4_way][43:0];

    always_ff @(posedge clk) begin
        if (rst) begin
            f_valid    <= 1'b0;
            ev_pfb_hit <= 1'b0;
        end else begin
            f_valid    <= t4_lookup || t4_fill;
            ev_pfb_hit <= take_pfb;
        end
    end

    always_ff @(posedge clk) begin
        if (t4_lookup) begin
            f_entry  <= t4_entry;
            f_vpn    <= t4_vpn;
            f_asid   <= t4_asid;
            f_global <= t4_global;
            f_size   <= t4_size;
            f_dok    <= t4_dok;
            f_ppn    <= read_xlat[35:0];
            f_attr   <= read_xlat[43:36];
        end else if (t4_fill && t4_from_pfb) begin
            f_entry  <= pfill_entry;
            f_vpn    <= pfill_vpn;
            f_asid   <= pfill_asid;
            f_global <= pfill_global;
            f_size   <= pfill_size;
            f_dok    <= pfill_dok;
            f_ppn    <= pfill_ppn;
            f_attr   <= pfill_attr;
        end else if (t4_fill) begin
            f_entry  <= wfill_entry;
            f_vpn    <= wfill_vpn;
            f_asid   <= wfill_asid;
            f_global <= wfill_global;
            f_size   <= wfill_size;
            f_dok    <= wfill_dok;
            f_ppn    <= wfill_ppn;
            f_attr   <= wfill_attr;
        end
    end

    // ------------------------------------------------------------------------
    // Initialization sweep, maintenance steps, 2 MB flag
    // ------------------------------------------------------------------------

    wire        pipe_empty = !t2_lookup && !t2_fill && !t3_lookup && !t3_fill
                          && !t4_lookup && !t4_fill && !f_valid;
    wire        last_set   = (maint_mode == MODE_PROBE) || (maint_set == 8'hff);

    always_ff @(posedge clk) begin
        if (rst) begin
            init_active       <= 1'b1;
            init_set          <= 8'd0;
            mp_init_done      <= 1'b0;
            maint_mode        <= MODE_IDLE;
            maint_step        <= STEP_READ;
            maint_set         <= 8'd0;
            maint_mask        <= 8'd0;
            mp_op_done        <= 1'b0;
            mp_two_mb_flag    <= 1'b0;
            sweep_two_mb_seen <= 1'b0;
            sweep_two_mb_fill <= 1'b0;
            op_kind           <= 2'd0;
            op_asid           <= 16'd0;
            op_vpn            <= 36'd0;
        end else begin
            mp_op_done <= 1'b0;

            if (init_active) begin
                init_set <= init_set + 8'd1;
                if (init_set == 8'hff) begin
                    init_active  <= 1'b0;
                    mp_init_done <= 1'b1;
                end
            end

            if (grant_fill && fill_size) begin
                mp_two_mb_flag    <= 1'b1;
                sweep_two_mb_fill <= 1'b1;
            end

            if (t2_maint) begin
                maint_mask <= kill_vector;
                if (|two_mb_left) begin
                    sweep_two_mb_seen <= 1'b1;
                end
            end

            case (maint_mode)
                MODE_IDLE: begin
                    if (mp_op_valid) begin
                        op_kind           <= mp_op_kind;
                        op_asid           <= mp_op_asid;
                        op_vpn            <= mp_op_vpn;
                        maint_step        <= STEP_READ;
                        sweep_two_mb_seen <= 1'b0;
                        sweep_two_mb_fill <= 1'b0;
                        if (mp_op_kind == 2'd0) begin
                            maint_mode <= MODE_BLIND;
                            maint_set  <= 8'd0;
                        end else if ((mp_op_kind == 2'd1) || mp_two_mb_flag) begin
                            maint_mode <= MODE_SWEEP;
                            maint_set  <= 8'd0;
                        end else begin
                            maint_mode <= MODE_PROBE;
                            maint_set  <= mp_op_vpn[7:0];
                        end
                    end
                end
                MODE_BLIND: begin
                    if (grant_maint) begin
                        maint_set <= maint_set + 8'd1;
                        if (maint_set == 8'hff) begin
                            maint_mode     <= MODE_FINISH;
                            mp_two_mb_flag <= 1'b0;
                        end
                    end
                end
                MODE_SWEEP, MODE_PROBE: begin
                    case (maint_step)
                        STEP_READ: begin
                            if (grant_maint) begin
                                maint_step <= STEP_WAIT;
                            end
                        end
                        STEP_WAIT: begin
                            maint_step <= STEP_CHECK;
                        end
                        default: begin
                            if ((maint_mask == 8'd0) || grant_maint) begin
                                maint_step <= STEP_READ;
                                maint_set  <= maint_set + 8'd1;
                                if (last_set) begin
                                    maint_mode <= MODE_FINISH;
                                    if ((maint_mode == MODE_SWEEP) && !sweep_two_mb_seen && !sweep_two_mb_fill) begin
                                        mp_two_mb_flag <= 1'b0;
                                    end
                                end
                            end
                        end
                    endcase
                end
                default: begin
                    if (pipe_empty) begin
                        mp_op_done <= 1'b1;
                        maint_mode <= MODE_IDLE;
                    end
                end
            endcase
        end
    end

endmodule
