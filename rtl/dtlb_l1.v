// ----------------------------------------------------------------------------
// dtlb_l1.v   L1 data TLB, fully associative, in flops
// ----------------------------------------------------------------------------

module dtlb_l1 #(
    parameter L1_ENTRIES = 24
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire                  scan_en,

    // search port of pipe 0
    input  wire                  s0_valid,
    input  wire [35:0]           s0_vpn,
    input  wire [15:0]           s0_asid,
    output wire                  s0_hit,
    output wire [5:0]            s0_entry,
    output wire [35:0]           s0_ppn,
    output wire [7:0]            s0_attr,
    output wire                  s0_dok,

    // search port of pipe 1
    input  wire                  s1_valid,
    input  wire [35:0]           s1_vpn,
    input  wire [15:0]           s1_asid,
    output wire                  s1_hit,
    output wire [5:0]            s1_entry,
    output wire [35:0]           s1_ppn,
    output wire [7:0]            s1_attr,
    output wire                  s1_dok,

    // recency touches
    input  wire                  t0_valid,
    input  wire [5:0]            t0_entry,
    input  wire                  t1_valid,
    input  wire [5:0]            t1_entry,

    // fill port
    input  wire                  f_valid,
    input  wire [35:0]           f_vpn,
    input  wire [15:0]           f_asid,
    input  wire                  f_global,
    input  wire                  f_size,
    input  wire [35:0]           f_ppn,
    input  wire [7:0]            f_attr,
    input  wire                  f_dok,

    // maintenance invalidate
    input  wire                  inv_valid,
    input  wire [1:0]            inv_kind,
    input  wire [15:0]           inv_asid,
    input  wire [35:0]           inv_vpn,

    output wire [L1_ENTRIES-1:0] killed
);

    localparam KIND_ALL     = 2'd0;
    localparam KIND_ASID    = 2'd1;
    localparam KIND_VA      = 2'd2;
    localparam KIND_VA_ASID = 2'd3;

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------

    // lowest set bit as a one-hot vector; the prefix OR is built as a log-depth tree
    function automatic [L1_ENTRIES-1:0] lowest_set(input [L1_ENTRIES-1:0] bits);
        reg     [L1_ENTRIES-1:0] below;
        integer                  span;
        integer                  k;
        begin
            below = {bits[L1_ENTRIES-2:0], 1'b0};
            for (span = 1; span < L1_ENTRIES; span = span * 2) begin
                for (k = L1_ENTRIES - 1; k >= span; k = k - 1) begin
                    below[k] = below[k] | below[k - span];
                end
            end
            lowest_set = bits & ~below;
        end
    endfunction

    function automatic [5:0] encode(input [L1_ENTRIES-1:0] onehot);
        integer k;
        reg     [5:0] index;
        begin
            encode = 6'd0;
            for (k = 0; k < L1_ENTRIES; k = k + 1) begin
                index = k[5:0];
                encode = encode | ({6{onehot[k]}} & index);
            end
        end
    endfunction

    function automatic [L1_ENTRIES-1:0] decode(input valid, input [5:0] index);
        integer k;
        reg     [5:0] position;
        begin
            for (k = 0; k < L1_ENTRIES; k = k + 1) begin
                position = k[5:0];
                decode[k] = valid & (index == position);
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Entry storage
    // ------------------------------------------------------------------------
    reg  [L1_ENTRIES-1:0]    entry_valid;
    wire [L1_ENTRIES-1:0]    entry_write;
    wire [36*L1_ENTRIES-1:0] entry_vpn;
    wire [16*L1_ENTRIES-1:0] entry_asid;
    wire [L1_ENTRIES-1:0]    entry_global;
    wire [L1_ENTRIES-1:0]    entry_size;
    wire [36*L1_ENTRIES-1:0] entry_ppn;
    wire [8*L1_ENTRIES-1:0]  entry_attr;
    wire [L1_ENTRIES-1:0]    entry_dok;

    // the low PPN bits of a 2 MB entry are stored as zero, so a search can OR in the VPN bits
    wire [35:0] fill_ppn = {f_ppn[35:9], f_ppn[8:0] & {9{~f_size}}};

    genvar i;
    generate
        for (i = 0; i < L1_ENTRIES; i = i + 1) begin : g_entry
            wire        entry_clk;
            reg  [35:0] vpn;
            reg  [15:0] asid;
            reg         global_flag;
            reg         size;
            reg  [35:0] ppn;
            reg  [7:0]  attr;
            reg         dok;

            // translation fields clock only when the entry is filled
            dtlb_clock_gate u_gate (
                .clk         (clk),
                .enable      (entry_write[i]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always_ff @(posedge entry_clk) begin
                vpn         <= f_vpn;
                asid        <= f_asid;
                global_flag <= f_global;
                size        <= f_size;
                ppn         <= fill_ppn;
                attr        <= f_attr;
                dok         <= f_dok;
            end

            assign entry_vpn[36*i +: 36]  = vpn;
            assign entry_asid[16*i +: 16] = asid;
            assign entry_global[i]        = global_flag;
            assign entry_size[i]          = size;
            assign entry_ppn[36*i +: 36]  = ppn;
            assign entry_attr[8*i +: 8]   = attr;
            assign entry_dok[i]           = dok;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Search ports
    // ------------------------------------------------------------------------
    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : g_search
            wire                  valid = (p == 0) ? s0_valid : s1_valid;
            wire [35:0]           vpn   = (p == 0) ? s0_vpn   : s1_vpn;
            wire [15:0]           asid  = (p == 0) ? s0_asid  : s1_asid;
            reg  [L1_ENTRIES-1:0] match;
            reg  [35:0]           ppn;
            reg  [7:0]            attr;
            reg                   dok;
            reg                   two_mb;

            // fills never leave two entries that one lookup can match, so the match is
            // one-hot and selects without a priority chain
            always_comb begin : compare
                integer k;
                for (k = 0; k < L1_ENTRIES; k = k + 1) begin
                    match[k] = valid
                             & entry_valid[k]
                             & (entry_vpn[36*k+9 +: 27] == vpn[35:9])
                             & (entry_size[k] | (entry_vpn[36*k +: 9] == vpn[8:0]))
                             & (entry_global[k] | (entry_asid[16*k +: 16] == asid));
                end
            end

            // select
            always_comb begin : select
                integer k;
                ppn    = 36'd0;
                attr   = 8'd0;
                dok    = 1'b0;
                two_mb = 1'b0;
                for (k = 0; k < L1_ENTRIES; k = k + 1) begin
                    ppn    = ppn    | ({36{match[k]}} & entry_ppn[36*k +: 36]);
                    attr   = attr   | ({8{match[k]}}  & entry_attr[8*k +: 8]);
                    dok    = dok    | (match[k] & entry_dok[k]);
                    two_mb = two_mb | (match[k] & entry_size[k]);
                end
            end

            // results
            if (p == 0) begin : g_port0
                assign s0_hit   = |match;
                assign s0_entry = encode(match);
                assign s0_ppn   = ppn | {27'd0, {9{two_mb}} & vpn[8:0]};
                assign s0_attr  = attr;
                assign s0_dok   = dok;
            end else begin : g_port1
                assign s1_hit   = |match;
                assign s1_entry = encode(match);
                assign s1_ppn   = ppn | {27'd0, {9{two_mb}} & vpn[8:0]};
                assign s1_attr  = attr;
                assign s1_dok   = dok;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Fill and invalidate compare
    // ------------------------------------------------------------------------

    // fills and invalidations never meet, so they share one comparator per entry
    wire [35:0] update_vpn  = inv_valid ? inv_vpn  : f_vpn;
    wire [15:0] update_asid = inv_valid ? inv_asid : f_asid;

    reg  [L1_ENTRIES-1:0] same_high;
    reg  [L1_ENTRIES-1:0] same_low;
    reg  [L1_ENTRIES-1:0] same_asid;
    reg  [L1_ENTRIES-1:0] fill_overlap;
    reg  [L1_ENTRIES-1:0] inv_match;

    always_comb begin : update_compare
        integer k;
        for (k = 0; k < L1_ENTRIES; k = k + 1) begin
            same_high[k] = entry_vpn[36*k+9 +: 27] == update_vpn[35:9];
            same_low[k]  = entry_vpn[36*k +: 9] == update_vpn[8:0];
            same_asid[k] = entry_asid[16*k +: 16] == update_asid;
        end
    end

    // an entry that some lookup could match together with the fill is replaced by it;
    // with consistent page tables this is the entry of the same page, size and ASID
    // (or both global)
    always_comb begin : fill_compare
        integer k;
        for (k = 0; k < L1_ENTRIES; k = k + 1) begin
            fill_overlap[k] = entry_valid[k]
                            & same_high[k]
                            & (entry_size[k] | f_size | same_low[k])
                            & (same_asid[k] | entry_global[k] | f_global);
        end
    end

    // invalidate
    always_comb begin : inv_compare
        integer k;
        reg     same_page;
        for (k = 0; k < L1_ENTRIES; k = k + 1) begin
            same_page = same_high[k] & (entry_size[k] | same_low[k]);
            case (inv_kind)
                KIND_ALL:     inv_match[k] = 1'b1;
                KIND_ASID:    inv_match[k] = ~entry_global[k] & same_asid[k];
                KIND_VA:      inv_match[k] = same_page;
                KIND_VA_ASID: inv_match[k] = same_page & (entry_global[k] | same_asid[k]);
            endcase
        end
    end

    wire [L1_ENTRIES-1:0] inv_kill = {L1_ENTRIES{inv_valid}} & entry_valid & inv_match;

    // ------------------------------------------------------------------------
    // Fill target
    // ------------------------------------------------------------------------
    reg  [L1_ENTRIES-1:0] recent;
    reg  [L1_ENTRIES-1:0] filled;

    // an invalidation commit takes the cycle, so a fill presented with it is dropped
    wire                  fill_accept   = f_valid & ~inv_valid;
    wire                  fill_in_place = |fill_overlap;
    wire                  any_invalid   = ~&entry_valid;
    wire [L1_ENTRIES-1:0] first_invalid = lowest_set(~entry_valid);
    wire [L1_ENTRIES-1:0] busy          = recent | filled;
    wire [L1_ENTRIES-1:0] victim        = (&busy) ? lowest_set(~filled) : lowest_set(~busy);
    wire [L1_ENTRIES-1:0] fresh_target  = any_invalid ? first_invalid : victim;

    // every overlapping entry is written and reported killed, and only the lowest stays
    // valid; the priority chain then sits only in front of the valid flops
    wire [L1_ENTRIES-1:0] fill_target   = fill_in_place ? fill_overlap : fresh_target;
    wire [L1_ENTRIES-1:0] fill_keep     = fill_in_place ? lowest_set(fill_overlap) : fresh_target;
    wire [L1_ENTRIES-1:0] entry_keep    = {L1_ENTRIES{fill_accept}} & fill_keep;

    assign entry_write = {L1_ENTRIES{fill_accept}} & fill_target;

    // ------------------------------------------------------------------------
    // Valid bits and kills
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst)
            entry_valid <= {L1_ENTRIES{1'b0}};
        else
            entry_valid <= (entry_valid & ~inv_kill & ~entry_write) | entry_keep;
    end

    assign killed = inv_kill | entry_write;

    // ------------------------------------------------------------------------
    // Recency
    // ------------------------------------------------------------------------

    // one recently-used bit per entry; when the last one would be set, only this
    // cycle's touches stay set, so a clear bit is always left for the victim.
    // Touches and fills count one cycle late, and the entry filled in the last
    // cycle is kept out of the victim choice until its bit is set.
    reg                   touch0_valid;
    reg  [5:0]            touch0_entry;
    reg                   touch1_valid;
    reg  [5:0]            touch1_entry;

    always_ff @(posedge clk) begin
        if (rst) begin
            touch0_valid <= 1'b0;
            touch1_valid <= 1'b0;
            filled       <= {L1_ENTRIES{1'b0}};
        end else begin
            touch0_valid <= t0_valid;
            touch1_valid <= t1_valid;
            filled       <= entry_keep;
        end
    end

    always_ff @(posedge clk) begin
        touch0_entry <= t0_entry;
        touch1_entry <= t1_entry;
    end

    wire [L1_ENTRIES-1:0] touched = decode(touch0_valid, touch0_entry)
                                  | decode(touch1_valid, touch1_entry)
                                  | filled;
    wire [L1_ENTRIES-1:0] recent_merged = recent | touched;

    always_ff @(posedge clk) begin
        if (rst)
            recent <= {L1_ENTRIES{1'b0}};
        else if (&recent_merged)
            recent <= touched;
        else
            recent <= recent_merged;
    end

endmodule
