// ----------------------------------------------------------------------------
// dtlb_pipe.v   Lookup pipe with its pre-translation table
// ----------------------------------------------------------------------------

module dtlb_pipe #(
    parameter L1_ENTRIES = 24
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  ready,
    input  wire [15:0]           cur_asid,
    input  wire                  ctrl_ptt_enable,

    // east port
    input  wire                  base_valid,
    input  wire [47:0]           base,
    input  wire                  req_valid,
    input  wire [47:0]           req_ea,
    input  wire [15:0]           req_pc_hash,
    input  wire                  req_store,
    output reg                   rsp_valid,
    output reg                   rsp_hit,
    output reg                   rsp_replay,
    output reg  [35:0]           rsp_ppn,
    output reg  [7:0]            rsp_attr,

    // l1 search and recency touch
    output wire                  s_valid,
    output wire [35:0]           s_vpn,
    output wire [15:0]           s_asid,
    input  wire                  s_hit,
    input  wire [5:0]            s_entry,
    input  wire [35:0]           s_ppn,
    input  wire [7:0]            s_attr,
    input  wire                  s_dok,
    output wire                  t_valid,
    output wire [5:0]            t_entry,
    input  wire [L1_ENTRIES-1:0] killed,

    // miss queue
    output wire                  m_s3_miss,
    output wire [35:0]           m_s3_vpn,
    output wire [15:0]           m_s3_asid,
    input  wire                  m_s3_accept,
    output reg                   m_valid,
    output wire [35:0]           m_vpn,
    output wire [15:0]           m_asid,
    output wire                  m_store,
    output wire [15:0]           m_pc_hash,

    // maintenance
    input  wire                  ptt_flush,
    input  wire                  refill_kill,

    // events
    output reg                   ev_ptt_hit,
    output reg                   ev_l1_hit,
    output reg                   ev_miss,
    output wire                  ev_replay
);

    // a context switch or an invalidation commit stops every refill in flight
    wire clear_event = ptt_flush | refill_kill;

    // ------------------------------------------------------------------------
    // S0 base register
    // ------------------------------------------------------------------------
    wire        base_accept = base_valid & ready;
    reg         s0_valid;
    reg  [44:6] s0_base;

    always_ff @(posedge clk) begin
        if (rst)
            s0_valid <= 1'b0;
        else
            s0_valid <= base_accept;
    end

    always_ff @(posedge clk) begin
        if (base_accept)
            s0_base <= base[44:6];
    end

    // ------------------------------------------------------------------------
    // S1 table read and request register
    // ------------------------------------------------------------------------
    wire        ptt_write;
    reg  [5:0]  s4_idx;

    wire [5:0]  s0_idx         = s0_base[17:12] ^ s0_base[11:6];
    wire        ptt_read       = s0_valid & ctrl_ptt_enable;

    // the register file returns the old word when one entry is read and written at one
    // edge, while the valid flop already reads 1, so that lookup is made a table miss.
    // It also does not refill, or a run of lookups on one base would keep refilling
    // the entry three lookups ahead and never hit.
    wire        write_conflict = ptt_write & (s4_idx == s0_idx);

    wire        req_accept     = req_valid & ready;
    reg         s1_valid;
    reg         s1_no_refill;
    reg         s1_has_base;
    reg         s1_ptt_lookup;
    reg  [5:0]  s1_idx;
    reg  [26:0] s1_base_tag;
    reg  [35:0] s1_vpn;
    reg  [15:0] s1_asid;
    reg  [15:0] s1_pc_hash;
    reg         s1_store;

    always_ff @(posedge clk) begin
        if (rst) begin
            s1_valid     <= 1'b0;
            s1_no_refill <= 1'b0;
        end else begin
            s1_valid     <= req_accept;
            s1_no_refill <= clear_event | write_conflict;
        end
    end

    always_ff @(posedge clk) begin
        if (req_accept) begin
            s1_has_base   <= s0_valid;
            s1_ptt_lookup <= ptt_read & ~write_conflict;
            s1_idx        <= s0_idx;
            s1_base_tag   <= s0_base[44:18];
            s1_vpn        <= req_ea[47:12];
            s1_asid       <= cur_asid;
            s1_pc_hash    <= req_pc_hash;
            s1_store      <= req_store;
        end
    end

    // ------------------------------------------------------------------------
    // S2 verify
    // ------------------------------------------------------------------------
    wire [63:0] tag_word;
    wire [63:0] xlat_word;
    reg  [63:0] ptt_valid;

    // valid, conflict and request terms come from flops and settle before the read data
    wire        entry_usable = s1_valid & s1_ptt_lookup & ptt_valid[s1_idx];
    wire        base_match   = tag_word[62:36] == s1_base_tag;
    wire        page_match   = tag_word[35:0] == s1_vpn;
    wire        ptt_hit      = entry_usable
                             & base_match
                             & page_match;

    reg         s2_valid;
    reg         s2_ptt_hit;
    reg         s2_no_refill;
    reg         s2_has_base;
    reg  [5:0]  s2_idx;
    reg  [26:0] s2_base_tag;
    reg  [35:0] s2_vpn;
    reg  [15:0] s2_asid;
    reg  [15:0] s2_pc_hash;
    reg         s2_store;
    reg  [35:0] s2_ppn;
    reg  [7:0]  s2_attr;
    reg  [5:0]  s2_link;

    always_ff @(posedge clk) begin
        if (rst) begin
            s2_valid     <= 1'b0;
            s2_ptt_hit   <= 1'b0;
            s2_no_refill <= 1'b0;
        end else begin
            s2_valid     <= s1_valid;
            s2_ptt_hit   <= ptt_hit;
            s2_no_refill <= s1_no_refill | clear_event;
        end
    end

    always_ff @(posedge clk) begin
        if (s1_valid) begin
            s2_has_base <= s1_has_base;
            s2_idx      <= s1_idx;
            s2_base_tag <= s1_base_tag;
            s2_vpn      <= s1_vpn;
            s2_asid     <= s1_asid;
            s2_pc_hash  <= s1_pc_hash;
            s2_store    <= s1_store;
        end
    end

    // raw translation word, used only with the registered hit
    always_ff @(posedge clk) begin
        if (s1_valid & s1_ptt_lookup) begin
            s2_ppn  <= xlat_word[35:0];
            s2_attr <= xlat_word[43:36];
            s2_link <= xlat_word[49:44];
        end
    end

    // ------------------------------------------------------------------------
    // S3 L1 search and select
    // ------------------------------------------------------------------------
    wire ptt_served = s2_valid & s2_ptt_hit;
    wire l1_search  = s2_valid & ~s2_ptt_hit;
    wire l1_served  = l1_search
                    & s_hit;
    wire l1_missed  = l1_search & ~l1_served;
    wire replay     = l1_missed & ~m_s3_accept;
    wire refill     = l1_served & s2_has_base & ctrl_ptt_enable & ~s2_no_refill & ~clear_event;

    assign s_valid   = l1_search;
    assign s_vpn     = s2_vpn;
    assign s_asid    = s2_asid;

    assign t_valid   = ptt_served | l1_served;
    assign t_entry   = ptt_served ? s2_link : s_entry;

    assign m_s3_miss = l1_missed;
    assign m_s3_vpn  = s2_vpn;
    assign m_s3_asid = s2_asid;

    // ------------------------------------------------------------------------
    // S4 response, miss and refill registers
    // ------------------------------------------------------------------------
    reg                   s4_refill;
    reg  [26:0]           s4_base_tag;
    reg  [35:0]           s4_vpn;
    reg  [15:0]           s4_asid;
    reg  [15:0]           s4_pc_hash;
    reg                   s4_store;
    reg  [5:0]            s4_link;
    reg                   s4_dok;
    reg  [L1_ENTRIES-1:0] killed_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            rsp_valid  <= 1'b0;
            rsp_hit    <= 1'b0;
            rsp_replay <= 1'b0;
            rsp_ppn    <= 36'd0;
            rsp_attr   <= 8'd0;
            m_valid    <= 1'b0;
            s4_refill  <= 1'b0;
            ev_ptt_hit <= 1'b0;
            ev_l1_hit  <= 1'b0;
            ev_miss    <= 1'b0;
        end else begin
            rsp_valid  <= s2_valid;
            rsp_hit    <= ptt_served | l1_served;
            rsp_replay <= replay;
            rsp_ppn    <= ({36{ptt_served}} & s2_ppn) | ({36{l1_served}} & s_ppn);
            rsp_attr   <= ({8{ptt_served}} & s2_attr) | ({8{l1_served}} & s_attr);
            m_valid    <= l1_missed & m_s3_accept;
            s4_refill  <= refill;
            ev_ptt_hit <= ptt_served;
            ev_l1_hit  <= l1_served;
            ev_miss    <= l1_missed;
        end
    end

    always_ff @(posedge clk) begin
        if (l1_search) begin
            s4_idx      <= s2_idx;
            s4_base_tag <= s2_base_tag;
            s4_vpn      <= s2_vpn;
            s4_asid     <= s2_asid;
            s4_pc_hash  <= s2_pc_hash;
            s4_store    <= s2_store;
            s4_link     <= s_entry;
            s4_dok      <= s_dok;
        end
    end

    // L1 kills act on the table one cycle late, to keep the fill search off the link
    // compare; a refill whose L1 entry died in its S3 cycle is dropped at the write,
    // and one whose entry died in its S4 cycle is cleared right after it
    always_ff @(posedge clk) begin
        if (rst)
            killed_last <= {L1_ENTRIES{1'b0}};
        else
            killed_last <= killed;
    end

    assign m_vpn     = s4_vpn;
    assign m_asid    = s4_asid;
    assign m_store   = s4_store;
    assign m_pc_hash = s4_pc_hash;
    assign ev_replay = rsp_replay;

    // ------------------------------------------------------------------------
    // PTT refill
    // ------------------------------------------------------------------------

    // the words are written whenever S4 holds a refill; a refill dropped in its S4 cycle
    // leaves its entry invalid, because its data has already replaced the old word
    wire [63:0] killed_wide   = {{(64 - L1_ENTRIES){1'b0}}, killed_last};
    wire        refill_keep   = ~clear_event & ~killed_wide[s4_link];
    wire [63:0] write_select  = {63'd0, ptt_write} << s4_idx;
    reg  [5:0]  ptt_link [0:63];

    assign ptt_write = s4_refill;

    always_ff @(posedge clk) begin : valid_update
        integer k;
        for (k = 0; k < 64; k = k + 1) begin
            if (rst)
                ptt_valid[k] <= 1'b0;
            else if (write_select[k])
                ptt_valid[k] <= refill_keep;
            else if (ptt_flush | killed_wide[ptt_link[k]])
                ptt_valid[k] <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (ptt_write)
            ptt_link[s4_idx] <= s4_link;
    end

    // ------------------------------------------------------------------------
    // PTT macros
    // ------------------------------------------------------------------------

    // the refill takes its translation from the response register, which holds the
    // L1 answer of the same lookup
    dtlb_rf_64x64 u_ptt_tag (
        .clk     (clk),
        .rd_en   (ptt_read),
        .rd_addr (s0_idx),
        .rd_data (tag_word),
        .wr_en   (ptt_write),
        .wr_addr (s4_idx),
        .wr_data ({1'b0, s4_base_tag, s4_vpn})
    );

    dtlb_rf_64x64 u_ptt_xlat (
        .clk     (clk),
        .rd_en   (ptt_read),
        .rd_addr (s0_idx),
        .rd_data (xlat_word),
        .wr_en   (ptt_write),
        .wr_addr (s4_idx),
        .wr_data ({13'd0, s4_dok, s4_link, rsp_attr, rsp_ppn})
    );

endmodule
