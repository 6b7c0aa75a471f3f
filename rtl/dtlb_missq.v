// ----------------------------------------------------------------------------
// dtlb_missq.v   Miss queue, merge, replay decision and fill notice
// ----------------------------------------------------------------------------

module dtlb_missq (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    // S3 miss check
    input  wire         m0_s3_miss,
    input  wire [35:0]  m0_s3_vpn,
    input  wire [15:0]  m0_s3_asid,
    output reg          m0_s3_accept,
    input  wire         m1_s3_miss,
    input  wire [35:0]  m1_s3_vpn,
    input  wire [15:0]  m1_s3_asid,
    output reg          m1_s3_accept,

    // S4 misses
    input  wire         m0_valid,
    input  wire [35:0]  m0_vpn,
    input  wire [15:0]  m0_asid,
    input  wire         m0_store,
    input  wire [15:0]  m0_pc_hash,
    input  wire         m1_valid,
    input  wire [35:0]  m1_vpn,
    input  wire [15:0]  m1_asid,
    input  wire         m1_store,
    input  wire [15:0]  m1_pc_hash,

    // maintenance
    input  wire         mp_commit,

    // L2 lookup request
    output reg          lookup_valid,
    output reg  [2:0]   lookup_entry,
    output reg  [35:0]  lookup_vpn,
    output reg  [15:0]  lookup_asid,
    output reg  [15:0]  lookup_pc_hash,
    input  wire         lookup_grant,
    input  wire         retry_valid,
    input  wire [2:0]   retry_entry,
    input  wire         retry_copy,
    input  wire         copy_available,

    // completion
    input  wire [7:0]   l2_done,
    input  wire [7:0]   walk_done,
    input  wire [7:0]   walk_fault,
    output wire [7:0]   entry_drop,

    // walker reads
    input  wire [2:0]   req_entry,
    output wire [35:0]  req_vpn,
    output wire [15:0]  req_asid,
    output wire         req_store,
    input  wire [2:0]   open_entry,
    output wire [35:0]  open_vpn,
    output wire [15:0]  open_asid,

    // fill notice
    output reg          ls_fill_valid,
    output reg  [35:0]  ls_fill_vpn,
    output reg  [15:0]  ls_fill_asid,
    output reg          ls_fill_fault
);

    // ------------------------------------------------------------------------
    // Entry state
    // ------------------------------------------------------------------------

    reg  [7:0]  valid;
    reg  [7:0]  waiting;
    reg  [7:0]  needs_copy;
    reg  [7:0]  done;
    reg  [7:0]  fault;
    reg  [7:0]  drop;
    reg  [7:0]  store;
    reg  [2:0]  last_grant;

    wire [35:0] entry_vpn     [0:7];
    wire [15:0] entry_asid    [0:7];
    wire [15:0] entry_pc_hash [0:7];

    assign entry_drop = drop;

    // ------------------------------------------------------------------------
    // Match against live entries
    // ------------------------------------------------------------------------

    reg  [7:0]  match4_0;
    reg  [7:0]  match4_1;
    reg  [7:0]  match3_0;
    reg  [7:0]  match3_1;

    always_comb begin
        for (integer i = 0; i < 8; i = i + 1) begin
            match4_0[i] = valid[i] && (entry_vpn[i] == m0_vpn)    && (entry_asid[i] == m0_asid);
            match4_1[i] = valid[i] && (entry_vpn[i] == m1_vpn)    && (entry_asid[i] == m1_asid);
            match3_0[i] = valid[i] && (entry_vpn[i] == m0_s3_vpn) && (entry_asid[i] == m0_s3_asid);
            match3_1[i] = valid[i] && (entry_vpn[i] == m1_s3_vpn) && (entry_asid[i] == m1_s3_asid);
        end
    end

    // ------------------------------------------------------------------------
    // S4 allocation, pipe 0 before pipe 1
    // ------------------------------------------------------------------------

    wire        same_s4 = (m0_vpn == m1_vpn) && (m0_asid == m1_asid);
    wire [7:0]  free    = ~valid;

    reg  [2:0]  alloc0_entry;
    reg  [2:0]  alloc1_entry;
    reg         free0_found;
    reg         free1_found;
    reg  [7:0]  free1;

    always_comb begin
        alloc0_entry = 3'd0;
        free0_found  = 1'b0;
        for (integer i = 7; i >= 0; i = i - 1) begin
            if (free[i]) begin
                alloc0_entry = i[2:0];
                free0_found  = 1'b1;
            end
        end
    end

    wire        alloc0 = m0_valid && !(|match4_0) && free0_found;
    wire        join1  = m1_valid && !(|match4_1) && alloc0 && same_s4;

    always_comb begin
        free1        = free;
        if (alloc0) begin
            free1[alloc0_entry] = 1'b0;
        end
        alloc1_entry = 3'd0;
        free1_found  = 1'b0;
        for (integer i = 7; i >= 0; i = i - 1) begin
            if (free1[i]) begin
                alloc1_entry = i[2:0];
                free1_found  = 1'b1;
            end
        end
    end

    wire        alloc1 = m1_valid && !(|match4_1) && !join1 && free1_found;

    reg  [7:0]  alloc_by0;
    reg  [7:0]  alloc_by1;

    always_comb begin
        alloc_by0 = 8'd0;
        alloc_by1 = 8'd0;
        if (alloc0) begin
            alloc_by0[alloc0_entry] = 1'b1;
        end
        if (alloc1) begin
            alloc_by1[alloc1_entry] = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // S3 replay decision
    // ------------------------------------------------------------------------

    reg  [3:0]  free_count;

    always_comb begin
        free_count = 4'd0;
        for (integer i = 0; i < 8; i = i + 1) begin
            free_count = free_count + {3'd0, free[i]};
        end
    end

    wire [3:0]  alloc_count = {3'd0, alloc0} + {3'd0, alloc1};
    wire        avail_one   = free_count >= alloc_count + 4'd1;
    wire        avail_two   = free_count >= alloc_count + 4'd2;

    wire        s4_hit0 = (m0_valid && (m0_vpn == m0_s3_vpn) && (m0_asid == m0_s3_asid))
                       || (m1_valid && (m1_vpn == m0_s3_vpn) && (m1_asid == m0_s3_asid));
    wire        s4_hit1 = (m0_valid && (m0_vpn == m1_s3_vpn) && (m0_asid == m1_s3_asid))
                       || (m1_valid && (m1_vpn == m1_s3_vpn) && (m1_asid == m1_s3_asid));
    wire        same_s3 = (m0_s3_vpn == m1_s3_vpn) && (m0_s3_asid == m1_s3_asid);

    wire        new0 = !(|match3_0) && !s4_hit0;
    wire        new1 = !(|match3_1) && !s4_hit1;

    // m_s3_miss arrives late in S3, so it enters only the last gate
    always_comb begin
        m0_s3_accept = !new0 || avail_one;
        if (m0_s3_miss && same_s3) begin
            m1_s3_accept = m0_s3_accept;
        end else if (m0_s3_miss && new0) begin
            m1_s3_accept = !new1 || avail_two;
        end else begin
            m1_s3_accept = !new1 || avail_one;
        end
    end

    // ------------------------------------------------------------------------
    // Fill notice
    // ------------------------------------------------------------------------

    reg  [7:0]  notice_ready;
    reg  [2:0]  notice_entry;
    reg         notice_found;
    reg  [7:0]  notice_free;

    // keep an entry that an S3 miss matches, because that miss merges into it in S4
    always_comb begin
        for (integer i = 0; i < 8; i = i + 1) begin
            notice_ready[i] = valid[i] && done[i]
                           && !(m0_s3_miss && match3_0[i])
                           && !(m1_s3_miss && match3_1[i]);
        end
        notice_entry = 3'd0;
        notice_found = 1'b0;
        for (integer i = 7; i >= 0; i = i - 1) begin
            if (notice_ready[i]) begin
                notice_entry = i[2:0];
                notice_found = 1'b1;
            end
        end
        notice_free = 8'd0;
        if (notice_found) begin
            notice_free[notice_entry] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            ls_fill_valid <= 1'b0;
            ls_fill_vpn   <= 36'd0;
            ls_fill_asid  <= 16'd0;
            ls_fill_fault <= 1'b0;
        end else begin
            ls_fill_valid <= notice_found;
            if (notice_found) begin
                ls_fill_vpn   <= entry_vpn[notice_entry];
                ls_fill_asid  <= entry_asid[notice_entry];
                ls_fill_fault <= fault[notice_entry];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Lookup request, round robin
    // ------------------------------------------------------------------------

    reg  [7:0]  lookup_ready;
    reg  [2:0]  index;

    always_comb begin
        for (integer i = 0; i < 8; i = i + 1) begin
            lookup_ready[i] = valid[i] && waiting[i] && (!needs_copy[i] || copy_available);
        end
        lookup_valid = 1'b0;
        lookup_entry = 3'd0;
        for (integer i = 7; i >= 0; i = i - 1) begin
            index = last_grant + 3'd1 + i[2:0];
            if (lookup_ready[index]) begin
                lookup_valid = 1'b1;
                lookup_entry = index;
            end
        end
        lookup_vpn     = entry_vpn[lookup_entry];
        lookup_asid    = entry_asid[lookup_entry];
        lookup_pc_hash = entry_pc_hash[lookup_entry];
    end

    // ------------------------------------------------------------------------
    // Walker reads
    // ------------------------------------------------------------------------

    assign req_vpn   = entry_vpn[req_entry];
    assign req_asid  = entry_asid[req_entry];
    assign req_store = store[req_entry];
    assign open_vpn  = entry_vpn[open_entry];
    assign open_asid = entry_asid[open_entry];

    // ------------------------------------------------------------------------
    // Control flops
    // ------------------------------------------------------------------------

    wire [7:0]  finished = l2_done | walk_done;

    always_ff @(posedge clk) begin
        if (rst) begin
            valid      <= 8'd0;
            waiting    <= 8'd0;
            needs_copy <= 8'd0;
            done       <= 8'd0;
            fault      <= 8'd0;
            drop       <= 8'd0;
            store      <= 8'd0;
            last_grant <= 3'd7;
        end else begin
            for (integer i = 0; i < 8; i = i + 1) begin
                if (alloc_by0[i] || alloc_by1[i]) begin
                    valid[i]      <= 1'b1;
                    waiting[i]    <= 1'b1;
                    needs_copy[i] <= 1'b0;
                    done[i]       <= 1'b0;
                    fault[i]      <= 1'b0;
                    drop[i]       <= 1'b0;
                    store[i]      <= alloc_by0[i] ? (m0_store || (join1 && m1_store)) : m1_store;
                end else if (notice_free[i]) begin
                    valid[i] <= 1'b0;
                    done[i]  <= 1'b0;
                end else begin
                    if ((match4_0[i] && m0_valid && m0_store) || (match4_1[i] && m1_valid && m1_store)) begin
                        store[i] <= 1'b1;
                    end
                    if (lookup_grant && (lookup_entry == i[2:0])) begin
                        waiting[i]    <= 1'b0;
                        needs_copy[i] <= 1'b0;
                    end
                    if (retry_valid && (retry_entry == i[2:0])) begin
                        waiting[i]    <= 1'b1;
                        needs_copy[i] <= retry_copy;
                    end
                    if (finished[i]) begin
                        done[i]  <= 1'b1;
                        fault[i] <= walk_done[i] && walk_fault[i];
                    end
                    if (mp_commit && valid[i] && !waiting[i]) begin
                        drop[i] <= 1'b1;
                    end
                end
            end
            if (lookup_grant) begin
                last_grant <= lookup_entry;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Entry data, clock gated on allocation
    // ------------------------------------------------------------------------

    genvar e;

    generate
        for (e = 0; e < 8; e = e + 1) begin : g_entry
            wire        gated_clk;
            reg  [35:0] vpn_q;
            reg  [15:0] asid_q;
            reg  [15:0] pc_hash_q;

            dtlb_clock_gate u_gate (
                .clk         (clk),
                .enable      (alloc_by0[e] || alloc_by1[e]),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always_ff @(posedge gated_clk) begin
                vpn_q     <= alloc_by0[e] ? m0_vpn     : m1_vpn;
                asid_q    <= alloc_by0[e] ? m0_asid    : m1_asid;
                pc_hash_q <= alloc_by0[e] ? m0_pc_hash : m1_pc_hash;
            end

            assign entry_vpn[e]     = vpn_q;
            assign entry_asid[e]    = asid_q;
            assign entry_pc_hash[e] = pc_hash_q;
        end
    endgenerate

endmodule
