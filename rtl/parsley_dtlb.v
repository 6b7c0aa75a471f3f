// ----------------------------------------------------------------------------
// parsley_dtlb.v   Data TLB top level
// ----------------------------------------------------------------------------

module parsley_dtlb #(
    parameter L1_ENTRIES = 24
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,
    input  wire         ls0_base_valid,
    input  wire [47:0]  ls0_base,
    input  wire         ls0_req_valid,
    input  wire [47:0]  ls0_req_ea,
    input  wire [15:0]  ls0_req_pc_hash,
    input  wire         ls0_req_store,
    output wire         ls0_req_ready,
    output wire         ls0_rsp_valid,
    output wire         ls0_rsp_hit,
    output wire         ls0_rsp_replay,
    output wire [35:0]  ls0_rsp_ppn,
    output wire [7:0]   ls0_rsp_attr,
    input  wire         ls1_base_valid,
    input  wire [47:0]  ls1_base,
    input  wire         ls1_req_valid,
    input  wire [47:0]  ls1_req_ea,
    input  wire [15:0]  ls1_req_pc_hash,
    input  wire         ls1_req_store,
    output wire         ls1_req_ready,
    output wire         ls1_rsp_valid,
    output wire         ls1_rsp_hit,
    output wire         ls1_rsp_replay,
    output wire [35:0]  ls1_rsp_ppn,
    output wire [7:0]   ls1_rsp_attr,
    output wire         ls_fill_valid,
    output wire [35:0]  ls_fill_vpn,
    output wire [15:0]  ls_fill_asid,
    output wire         ls_fill_fault,
    output wire         walk_req_valid,
    input  wire         walk_req_ready,
    output wire [35:0]  walk_req_vpn,
    output wire [15:0]  walk_req_asid,
    output wire         walk_req_store,
    input  wire         walk_rsp_valid,
    output wire         walk_rsp_ready,
    input  wire [35:0]  walk_rsp_vpn,
    input  wire [15:0]  walk_rsp_asid,
    input  wire [511:0] walk_rsp_line,
    input  wire [2:0]   walk_rsp_index,
    input  wire         walk_rsp_size,
    input  wire         walk_rsp_fault,
    input  wire         walk_idle,
    input  wire         inv_valid,
    output wire         inv_ready,
    input  wire [2:0]   inv_op,
    input  wire [15:0]  inv_asid,
    input  wire [35:0]  inv_vpn,
    output wire         inv_done,
    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Nets
    // ------------------------------------------------------------------------

    wire                  ctrl_ptt_enable;
    wire                  ctrl_pfb_enable;
    wire                  ctrl_dead_enable;
    wire [15:0]           cur_asid;
    wire                  ptt_flush;
    wire                  refill_kill;
    wire                  maint_busy;
    wire                  init_done;
    wire                  maint_req_valid;
    wire                  maint_req_ready;
    wire [2:0]            maint_req_op;
    wire [15:0]           maint_req_asid;
    wire [35:0]           maint_req_vpn;
    wire                  l1_inv_valid;
    wire [1:0]            l1_inv_kind;
    wire [15:0]           l1_inv_asid;
    wire [35:0]           l1_inv_vpn;
    wire                  mp_hold;
    wire                  mp_op_valid;
    wire [1:0]            mp_op_kind;
    wire [15:0]           mp_op_asid;
    wire [35:0]           mp_op_vpn;
    wire                  mp_op_done;
    wire                  mp_commit;
    wire                  mp_init_done;
    wire                  mp_two_mb_flag;
    wire [1:0]            ev_ptt_hit;
    wire [1:0]            ev_l1_hit;
    wire [1:0]            ev_miss;
    wire [1:0]            ev_replay;
    wire                  ev_walk;
    wire                  ev_pfb_hit;

    wire                  l1_s0_valid;
    wire [35:0]           l1_s0_vpn;
    wire [15:0]           l1_s0_asid;
    wire                  l1_s0_hit;
    wire [5:0]            l1_s0_entry;
    wire [35:0]           l1_s0_ppn;
    wire [7:0]            l1_s0_attr;
    wire                  l1_s0_dok;
    wire                  l1_t0_valid;
    wire [5:0]            l1_t0_entry;
    wire                  m0_s3_miss;
    wire [35:0]           m0_s3_vpn;
    wire [15:0]           m0_s3_asid;
    wire                  m0_s3_accept;
    wire                  m0_valid;
    wire [35:0]           m0_vpn;
    wire [15:0]           m0_asid;
    wire                  m0_store;
    wire [15:0]           m0_pc_hash;

    wire                  l1_s1_valid;
    wire [35:0]           l1_s1_vpn;
    wire [15:0]           l1_s1_asid;
    wire                  l1_s1_hit;
    wire [5:0]            l1_s1_entry;
    wire [35:0]           l1_s1_ppn;
    wire [7:0]            l1_s1_attr;
    wire                  l1_s1_dok;
    wire                  l1_t1_valid;
    wire [5:0]            l1_t1_entry;
    wire                  m1_s3_miss;
    wire [35:0]           m1_s3_vpn;
    wire [15:0]           m1_s3_asid;
    wire                  m1_s3_accept;
    wire                  m1_valid;
    wire [35:0]           m1_vpn;
    wire [15:0]           m1_asid;
    wire                  m1_store;
    wire [15:0]           m1_pc_hash;

    wire [L1_ENTRIES-1:0] l1_killed;
    wire                  f_valid;
    wire [35:0]           f_vpn;
    wire [15:0]           f_asid;
    wire                  f_global;
    wire                  f_size;
    wire [35:0]           f_ppn;
    wire [7:0]            f_attr;
    wire                  f_dok;

    wire         mq_lookup_valid;
    wire [2:0]   mq_lookup_entry;
    wire [35:0]  mq_lookup_vpn;
    wire [15:0]  mq_lookup_asid;
    wire [15:0]  mq_lookup_pc_hash;
    wire         mq_lookup_grant;
    wire         mq_retry_valid;
    wire [2:0]   mq_retry_entry;
    wire         mq_retry_copy;
    wire [7:0]   mq_l2_done;
    wire [7:0]   mq_walk_done;
    wire [7:0]   mq_walk_fault;
    wire [7:0]   mq_entry_drop;
    wire [2:0]   mq_req_entry;
    wire [35:0]  mq_req_vpn;
    wire [15:0]  mq_req_asid;
    wire         mq_req_store;
    wire [2:0]   mq_open_entry;
    wire [35:0]  mq_open_vpn;
    wire [15:0]  mq_open_asid;
    wire         wk_push;
    wire [2:0]   wk_push_entry;
    wire [1:0]   wk_push_copy;
    wire         wk_fill_valid;
    wire [2:0]   wk_fill_entry;
    wire [1:0]   wk_fill_copy;
    wire [35:0]  wk_fill_vpn;
    wire [15:0]  wk_fill_asid;
    wire         wk_fill_global;
    wire         wk_fill_size;
    wire         wk_fill_dok;
    wire [7:0]   wk_fill_attr;
    wire [35:0]  wk_fill_ppn;
    wire         wk_fill_grant;
    wire         wk_fill_release;
    wire [3:0]   wk_release_copy;
    wire         pf_search_valid;
    wire [35:0]  pf_search_vpn;
    wire [15:0]  pf_search_asid;
    wire         pf_hit;
    wire         pf_global;
    wire         pf_size;
    wire         pf_dok;
    wire [7:0]   pf_attr;
    wire [35:0]  pf_ppn;
    wire         pf_use;
    wire         pf_free;
    wire         pf_offer_valid;
    wire [35:0]  pf_offer_vpn;
    wire [15:0]  pf_offer_asid;
    wire         pf_offer_global;
    wire         pf_offer_size;
    wire [35:0]  pf_offer_ppn;
    wire [7:0]   pf_offer_attr;
    wire         pf_offer_dok;
    wire [3:0]   pf_offer_distance;
    wire [1:0]   pf_op_kind;
    wire [15:0]  pf_op_asid;
    wire [35:0]  pf_op_vpn;
    wire         rp_lookup;
    wire         rp_fill;
    wire         rp_writeback;
    wire         rp_init;
    wire         rp_train;
    wire         rp_kill;
    wire [7:0]   rp_set;
    wire [15:0]  rp_pc_hash;
    wire [1:0]   rp_copy;
    wire [7:0]   rp_kill_mask;
    wire [2:0]   rp_fill_way;
    wire         rp_t3_hit;
    wire [2:0]   rp_t3_hit_way;
    wire         rp_t3_alloc;
    wire [1:0]   rp_t3_alloc_copy;
    wire [7:0]   rp_t3_tag_valid;
    wire [3:0]   rp_l2_release_copy;
    wire [3:0]   rp_copy_free;
    wire         rp_wb_dirty;
    wire [7:0]   rp_wb_set;
    wire         rp_train_req;
    wire         ev_train_drop;

    // ------------------------------------------------------------------------
    // Resets and lookup readiness
    // ------------------------------------------------------------------------

    wire rst_ready;
    reg  rst;
    reg  lookup_ready;

    dtlb_reset_sync u_rst_sync (
        .clk      (clk),
        .rst_in_n (rst_n),
        .rst      (rst_ready)
    );

    // The readies fall one edge before the logic takes the reset, so that no
    // transfer is accepted at the edge that resets the logic behind it, and
    // stay low while the logic's reset lasts, also after a one-edge rst_n.
    always @(posedge clk) begin
        rst <= rst_ready;
    end

    always @(posedge clk) begin
        if (rst_ready || rst)
            lookup_ready <= 1'b0;
        else
            lookup_ready <= mp_init_done;
    end

    assign ls0_req_ready = lookup_ready;
    assign ls1_req_ready = lookup_ready;

    // scan chains are stitched in layout
    assign scan_out = 16'd0;

    // ------------------------------------------------------------------------
    // Control, maintenance and events
    // ------------------------------------------------------------------------

    dtlb_maint u_maint (
        .clk             (clk),
        .rst             (rst),
        .rst_ready       (rst_ready),
        .inv_valid       (inv_valid),
        .inv_ready       (inv_ready),
        .inv_op          (inv_op),
        .inv_asid        (inv_asid),
        .inv_vpn         (inv_vpn),
        .inv_done        (inv_done),
        .maint_req_valid (maint_req_valid),
        .maint_req_ready (maint_req_ready),
        .maint_req_op    (maint_req_op),
        .maint_req_asid  (maint_req_asid),
        .maint_req_vpn   (maint_req_vpn),
        .maint_busy      (maint_busy),
        .init_done       (init_done),
        .cur_asid        (cur_asid),
        .ptt_flush       (ptt_flush),
        .refill_kill     (refill_kill),
        .l1_inv_valid    (l1_inv_valid),
        .l1_inv_kind     (l1_inv_kind),
        .l1_inv_asid     (l1_inv_asid),
        .l1_inv_vpn      (l1_inv_vpn),
        .mp_hold         (mp_hold),
        .mp_op_valid     (mp_op_valid),
        .mp_op_kind      (mp_op_kind),
        .mp_op_asid      (mp_op_asid),
        .mp_op_vpn       (mp_op_vpn),
        .mp_op_done      (mp_op_done),
        .mp_commit       (mp_commit),
        .mp_init_done    (mp_init_done)
    );

    dtlb_apb u_apb (
        .pclk               (pclk),
        .presetn            (presetn),
        .apb_psel           (apb_psel),
        .apb_penable        (apb_penable),
        .apb_pwrite         (apb_pwrite),
        .apb_paddr          (apb_paddr),
        .apb_pwdata         (apb_pwdata),
        .apb_prdata         (apb_prdata),
        .apb_pready         (apb_pready),
        .apb_pslverr        (apb_pslverr),
        .clk                (clk),
        .rst                (rst),
        .ctrl_ptt_enable    (ctrl_ptt_enable),
        .ctrl_pfb_enable    (ctrl_pfb_enable),
        .ctrl_dead_enable   (ctrl_dead_enable),
        .maint_req_valid    (maint_req_valid),
        .maint_req_ready    (maint_req_ready),
        .maint_req_op       (maint_req_op),
        .maint_req_asid     (maint_req_asid),
        .maint_req_vpn      (maint_req_vpn),
        .status_maint_busy  (maint_busy),
        .status_init_done   (init_done),
        .status_two_mb_flag (mp_two_mb_flag),
        .status_cur_asid    (cur_asid),
        .ev_ptt_hit         (ev_ptt_hit),
        .ev_l1_hit          (ev_l1_hit),
        .ev_miss            (ev_miss),
        .ev_replay          (ev_replay),
        .ev_walk            (ev_walk),
        .ev_pfb_hit         (ev_pfb_hit),
        .ev_train_drop      (ev_train_drop)
    );

    // ------------------------------------------------------------------------
    // Lookup pipes and L1
    // ------------------------------------------------------------------------

    dtlb_pipe #(
        .L1_ENTRIES (L1_ENTRIES)
    ) u_pipe0 (
        .clk             (clk),
        .rst             (rst),
        .ready           (lookup_ready),
        .cur_asid        (cur_asid),
        .ctrl_ptt_enable (ctrl_ptt_enable),
        .base_valid      (ls0_base_valid),
        .base            (ls0_base),
        .req_valid       (ls0_req_valid),
        .req_ea          (ls0_req_ea),
        .req_pc_hash     (ls0_req_pc_hash),
        .req_store       (ls0_req_store),
        .rsp_valid       (ls0_rsp_valid),
        .rsp_hit         (ls0_rsp_hit),
        .rsp_replay      (ls0_rsp_replay),
        .rsp_ppn         (ls0_rsp_ppn),
        .rsp_attr        (ls0_rsp_attr),
        .s_valid         (l1_s0_valid),
        .s_vpn           (l1_s0_vpn),
        .s_asid          (l1_s0_asid),
        .s_hit           (l1_s0_hit),
        .s_entry         (l1_s0_entry),
        .s_ppn           (l1_s0_ppn),
        .s_attr          (l1_s0_attr),
        .s_dok           (l1_s0_dok),
        .t_valid         (l1_t0_valid),
        .t_entry         (l1_t0_entry),
        .killed          (l1_killed),
        .m_s3_miss       (m0_s3_miss),
        .m_s3_vpn        (m0_s3_vpn),
        .m_s3_asid       (m0_s3_asid),
        .m_s3_accept     (m0_s3_accept),
        .m_valid         (m0_valid),
        .m_vpn           (m0_vpn),
        .m_asid          (m0_asid),
        .m_store         (m0_store),
        .m_pc_hash       (m0_pc_hash),
        .ptt_flush       (ptt_flush),
        .refill_kill     (refill_kill),
        .ev_ptt_hit      (ev_ptt_hit[0]),
        .ev_l1_hit       (ev_l1_hit[0]),
        .ev_miss         (ev_miss[0]),
        .ev_replay       (ev_replay[0])
    );

    dtlb_pipe #(
        .L1_ENTRIES (L1_ENTRIES)
    ) u_pipe1 (
        .clk             (clk),
        .rst             (rst),
        .ready           (lookup_ready),
        .cur_asid        (cur_asid),
        .ctrl_ptt_enable (ctrl_ptt_enable),
        .base_valid      (ls1_base_valid),
        .base            (ls1_base),
        .req_valid       (ls1_req_valid),
        .req_ea          (ls1_req_ea),
        .req_pc_hash     (ls1_req_pc_hash),
        .req_store       (ls1_req_store),
        .rsp_valid       (ls1_rsp_valid),
        .rsp_hit         (ls1_rsp_hit),
        .rsp_replay      (ls1_rsp_replay),
        .rsp_ppn         (ls1_rsp_ppn),
        .rsp_attr        (ls1_rsp_attr),
        .s_valid         (l1_s1_valid),
        .s_vpn           (l1_s1_vpn),
        .s_asid          (l1_s1_asid),
        .s_hit           (l1_s1_hit),
        .s_entry         (l1_s1_entry),
        .s_ppn           (l1_s1_ppn),
        .s_attr          (l1_s1_attr),
        .s_dok           (l1_s1_dok),
        .t_valid         (l1_t1_valid),
        .t_entry         (l1_t1_entry),
        .killed          (l1_killed),
        .m_s3_miss       (m1_s3_miss),
        .m_s3_vpn        (m1_s3_vpn),
        .m_s3_asid       (m1_s3_asid),
        .m_s3_accept     (m1_s3_accept),
        .m_valid         (m1_valid),
        .m_vpn           (m1_vpn),
        .m_asid          (m1_asid),
        .m_store         (m1_store),
        .m_pc_hash       (m1_pc_hash),
        .ptt_flush       (ptt_flush),
        .refill_kill     (refill_kill),
        .ev_ptt_hit      (ev_ptt_hit[1]),
        .ev_l1_hit       (ev_l1_hit[1]),
        .ev_miss         (ev_miss[1]),
        .ev_replay       (ev_replay[1])
    );

    dtlb_l1 #(
        .L1_ENTRIES (L1_ENTRIES)
    ) u_l1 (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .s0_valid  (l1_s0_valid),
        .s0_vpn    (l1_s0_vpn),
        .s0_asid   (l1_s0_asid),
        .s0_hit    (l1_s0_hit),
        .s0_entry  (l1_s0_entry),
        .s0_ppn    (l1_s0_ppn),
        .s0_attr   (l1_s0_attr),
        .s0_dok    (l1_s0_dok),
        .s1_valid  (l1_s1_valid),
        .s1_vpn    (l1_s1_vpn),
        .s1_asid   (l1_s1_asid),
        .s1_hit    (l1_s1_hit),
        .s1_entry  (l1_s1_entry),
        .s1_ppn    (l1_s1_ppn),
        .s1_attr   (l1_s1_attr),
        .s1_dok    (l1_s1_dok),
        .t0_valid  (l1_t0_valid),
        .t0_entry  (l1_t0_entry),
        .t1_valid  (l1_t1_valid),
        .t1_entry  (l1_t1_entry),
        .f_valid   (f_valid),
        .f_vpn     (f_vpn),
        .f_asid    (f_asid),
        .f_global  (f_global),
        .f_size    (f_size),
        .f_ppn     (f_ppn),
        .f_attr    (f_attr),
        .f_dok     (f_dok),
        .inv_valid (l1_inv_valid),
        .inv_kind  (l1_inv_kind),
        .inv_asid  (l1_inv_asid),
        .inv_vpn   (l1_inv_vpn),
        .killed    (l1_killed)
    );

    // ------------------------------------------------------------------------
    // Miss path: miss queue, L2 slots, replacement, prefetch buffer, walker
    // ------------------------------------------------------------------------

    dtlb_missq u_missq (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .m0_s3_miss      (m0_s3_miss),
        .m0_s3_vpn       (m0_s3_vpn),
        .m0_s3_asid      (m0_s3_asid),
        .m0_s3_accept    (m0_s3_accept),
        .m1_s3_miss      (m1_s3_miss),
        .m1_s3_vpn       (m1_s3_vpn),
        .m1_s3_asid      (m1_s3_asid),
        .m1_s3_accept    (m1_s3_accept),
        .m0_valid        (m0_valid),
        .m0_vpn          (m0_vpn),
        .m0_asid         (m0_asid),
        .m0_store        (m0_store),
        .m0_pc_hash      (m0_pc_hash),
        .m1_valid        (m1_valid),
        .m1_vpn          (m1_vpn),
        .m1_asid         (m1_asid),
        .m1_store        (m1_store),
        .m1_pc_hash      (m1_pc_hash),
        .mp_commit       (mp_commit),
        .lookup_valid    (mq_lookup_valid),
        .lookup_entry    (mq_lookup_entry),
        .lookup_vpn      (mq_lookup_vpn),
        .lookup_asid     (mq_lookup_asid),
        .lookup_pc_hash  (mq_lookup_pc_hash),
        .lookup_grant    (mq_lookup_grant),
        .retry_valid     (mq_retry_valid),
        .retry_entry     (mq_retry_entry),
        .retry_copy      (mq_retry_copy),
        .copy_available  (|rp_copy_free),
        .l2_done         (mq_l2_done),
        .walk_done       (mq_walk_done),
        .walk_fault      (mq_walk_fault),
        .entry_drop      (mq_entry_drop),
        .req_entry       (mq_req_entry),
        .req_vpn         (mq_req_vpn),
        .req_asid        (mq_req_asid),
        .req_store       (mq_req_store),
        .open_entry      (mq_open_entry),
        .open_vpn        (mq_open_vpn),
        .open_asid       (mq_open_asid),
        .ls_fill_valid   (ls_fill_valid),
        .ls_fill_vpn     (ls_fill_vpn),
        .ls_fill_asid    (ls_fill_asid),
        .ls_fill_fault   (ls_fill_fault)
    );

    dtlb_l2 u_l2 (
        .clk              (clk),
        .rst              (rst),
        .lookup_valid     (mq_lookup_valid),
        .lookup_entry     (mq_lookup_entry),
        .lookup_vpn       (mq_lookup_vpn),
        .lookup_asid      (mq_lookup_asid),
        .lookup_pc_hash   (mq_lookup_pc_hash),
        .lookup_grant     (mq_lookup_grant),
        .retry_valid      (mq_retry_valid),
        .retry_entry      (mq_retry_entry),
        .retry_copy       (mq_retry_copy),
        .l2_done          (mq_l2_done),
        .walk_push        (wk_push),
        .walk_push_entry  (wk_push_entry),
        .walk_push_copy   (wk_push_copy),
        .wfill_valid      (wk_fill_valid),
        .wfill_entry      (wk_fill_entry),
        .wfill_copy       (wk_fill_copy),
        .wfill_vpn        (wk_fill_vpn),
        .wfill_asid       (wk_fill_asid),
        .wfill_global     (wk_fill_global),
        .wfill_size       (wk_fill_size),
        .wfill_dok        (wk_fill_dok),
        .wfill_attr       (wk_fill_attr),
        .wfill_ppn        (wk_fill_ppn),
        .wfill_grant      (wk_fill_grant),
        .wfill_release    (wk_fill_release),
        .pfb_search_valid (pf_search_valid),
        .pfb_search_vpn   (pf_search_vpn),
        .pfb_search_asid  (pf_search_asid),
        .pfb_hit          (pf_hit),
        .pfb_global       (pf_global),
        .pfb_size         (pf_size),
        .pfb_dok          (pf_dok),
        .pfb_attr         (pf_attr),
        .pfb_ppn          (pf_ppn),
        .pfb_use          (pf_use),
        .pfb_free         (pf_free),
        .rp_lookup        (rp_lookup),
        .rp_fill          (rp_fill),
        .rp_writeback     (rp_writeback),
        .rp_init          (rp_init),
        .rp_train         (rp_train),
        .rp_kill          (rp_kill),
        .rp_set           (rp_set),
        .rp_pc_hash       (rp_pc_hash),
        .rp_copy          (rp_copy),
        .rp_kill_mask     (rp_kill_mask),
        .rp_fill_way      (rp_fill_way),
        .rp_t3_hit        (rp_t3_hit),
        .rp_t3_hit_way    (rp_t3_hit_way),
        .rp_t3_alloc      (rp_t3_alloc),
        .rp_t3_alloc_copy (rp_t3_alloc_copy),
        .rp_t3_tag_valid  (rp_t3_tag_valid),
        .rp_release_copy  (rp_l2_release_copy),
        .copy_free        (rp_copy_free),
        .wb_dirty         (rp_wb_dirty),
        .wb_set           (rp_wb_set),
        .train_req        (rp_train_req),
        .mp_hold          (mp_hold),
        .mp_op_valid      (mp_op_valid),
        .mp_op_kind       (mp_op_kind),
        .mp_op_asid       (mp_op_asid),
        .mp_op_vpn        (mp_op_vpn),
        .mp_op_done       (mp_op_done),
        .mp_init_done     (mp_init_done),
        .mp_two_mb_flag   (mp_two_mb_flag),
        .op_kind          (pf_op_kind),
        .op_asid          (pf_op_asid),
        .op_vpn           (pf_op_vpn),
        .f_valid          (f_valid),
        .f_vpn            (f_vpn),
        .f_asid           (f_asid),
        .f_global         (f_global),
        .f_size           (f_size),
        .f_ppn            (f_ppn),
        .f_attr           (f_attr),
        .f_dok            (f_dok),
        .ev_pfb_hit       (ev_pfb_hit)
    );

    dtlb_repl u_repl (
        .clk              (clk),
        .rst              (rst),
        .ctrl_dead_enable (ctrl_dead_enable),
        .cmd_lookup       (rp_lookup),
        .cmd_fill         (rp_fill),
        .cmd_writeback    (rp_writeback),
        .cmd_init         (rp_init),
        .cmd_train        (rp_train),
        .cmd_kill         (rp_kill),
        .cmd_set          (rp_set),
        .cmd_pc_hash      (rp_pc_hash),
        .cmd_copy         (rp_copy),
        .cmd_kill_mask    (rp_kill_mask),
        .fill_way         (rp_fill_way),
        .t3_hit           (rp_t3_hit),
        .t3_hit_way       (rp_t3_hit_way),
        .t3_alloc         (rp_t3_alloc),
        .t3_alloc_copy    (rp_t3_alloc_copy),
        .t3_tag_valid     (rp_t3_tag_valid),
        .release_copy     (rp_l2_release_copy | wk_release_copy),
        .copy_free        (rp_copy_free),
        .wb_dirty         (rp_wb_dirty),
        .wb_set           (rp_wb_set),
        .train_req        (rp_train_req),
        .ev_train_drop    (ev_train_drop)
    );

    dtlb_pfb u_pfb (
        .clk             (clk),
        .rst             (rst),
        .scan_en         (scan_en),
        .ctrl_pfb_enable (ctrl_pfb_enable),
        .mp_hold         (mp_hold),
        .mp_commit       (mp_commit),
        .op_kind         (pf_op_kind),
        .op_asid         (pf_op_asid),
        .op_vpn          (pf_op_vpn),
        .search_valid    (pf_search_valid),
        .search_vpn      (pf_search_vpn),
        .search_asid     (pf_search_asid),
        .hit             (pf_hit),
        .hit_global      (pf_global),
        .hit_size        (pf_size),
        .hit_dok         (pf_dok),
        .hit_attr        (pf_attr),
        .hit_ppn         (pf_ppn),
        .hit_use         (pf_use),
        .hit_free        (pf_free),
        .offer_valid     (pf_offer_valid),
        .offer_vpn       (pf_offer_vpn),
        .offer_asid      (pf_offer_asid),
        .offer_global    (pf_offer_global),
        .offer_size      (pf_offer_size),
        .offer_ppn       (pf_offer_ppn),
        .offer_attr      (pf_offer_attr),
        .offer_dok       (pf_offer_dok),
        .offer_distance  (pf_offer_distance)
    );

    dtlb_walk u_walk (
        .clk             (clk),
        .rst             (rst),
        .rst_ready       (rst_ready),
        .scan_en         (scan_en),
        .mp_init_done    (mp_init_done),
        .mp_hold         (mp_hold),
        .walk_req_valid  (walk_req_valid),
        .walk_req_ready  (walk_req_ready),
        .walk_req_vpn    (walk_req_vpn),
        .walk_req_asid   (walk_req_asid),
        .walk_req_store  (walk_req_store),
        .walk_rsp_valid  (walk_rsp_valid),
        .walk_rsp_ready  (walk_rsp_ready),
        .walk_rsp_vpn    (walk_rsp_vpn),
        .walk_rsp_asid   (walk_rsp_asid),
        .walk_rsp_line   (walk_rsp_line),
        .walk_rsp_index  (walk_rsp_index),
        .walk_rsp_size   (walk_rsp_size),
        .walk_rsp_fault  (walk_rsp_fault),
        .walk_idle       (walk_idle),
        .push            (wk_push),
        .push_entry      (wk_push_entry),
        .push_copy       (wk_push_copy),
        .req_entry       (mq_req_entry),
        .req_vpn         (mq_req_vpn),
        .req_asid        (mq_req_asid),
        .req_store       (mq_req_store),
        .open_entry      (mq_open_entry),
        .open_vpn        (mq_open_vpn),
        .open_asid       (mq_open_asid),
        .entry_drop      (mq_entry_drop),
        .fill_valid      (wk_fill_valid),
        .fill_entry      (wk_fill_entry),
        .fill_copy       (wk_fill_copy),
        .fill_vpn        (wk_fill_vpn),
        .fill_asid       (wk_fill_asid),
        .fill_global     (wk_fill_global),
        .fill_size       (wk_fill_size),
        .fill_dok        (wk_fill_dok),
        .fill_attr       (wk_fill_attr),
        .fill_ppn        (wk_fill_ppn),
        .fill_grant      (wk_fill_grant),
        .fill_release    (wk_fill_release),
        .walk_done       (mq_walk_done),
        .walk_fault      (mq_walk_fault),
        .release_copy    (wk_release_copy),
        .offer_valid     (pf_offer_valid),
        .offer_vpn       (pf_offer_vpn),
        .offer_asid      (pf_offer_asid),
        .offer_global    (pf_offer_global),
        .offer_size      (pf_offer_size),
        .offer_ppn       (pf_offer_ppn),
        .offer_attr      (pf_offer_attr),
        .offer_dok       (pf_offer_dok),
        .offer_distance  (pf_offer_distance),
        .ev_walk         (ev_walk)
    );

endmodule
