// ----------------------------------------------------------------------------
// dtlb_pfb.v   Walk prefetch buffer, distance counters and sampler
// ----------------------------------------------------------------------------

module dtlb_pfb (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         ctrl_pfb_enable,

    // maintenance
    input  wire         mp_hold,
    input  wire         mp_commit,
    input  wire [1:0]   op_kind,
    input  wire [15:0]  op_asid,
    input  wire [35:0]  op_vpn,

    // search, second slot cycle
    input  wire         search_valid,
    input  wire [35:0]  search_vpn,
    input  wire [15:0]  search_asid,

    // result, third slot cycle
    output wire         hit,
    output wire         hit_global,
    output wire         hit_size,
    output wire         hit_dok,
    output wire [7:0]   hit_attr,
    output wire [35:0]  hit_ppn,
    input  wire         hit_use,
    input  wire         hit_free,

    // neighbours from the walk line
    input  wire         offer_valid,
    input  wire [35:0]  offer_vpn,
    input  wire [15:0]  offer_asid,
    input  wire         offer_global,
    input  wire         offer_size,
    input  wire [35:0]  offer_ppn,
    input  wire [7:0]   offer_attr,
    input  wire         offer_dok,
    input  wire [3:0]   offer_distance
);

    localparam ENTRIES = 16;
    localparam SAMPLES = 8;

    // -7..-1 map to 0..6 and +1..+7 to 7..13
    function automatic [3:0] distance_index(input [3:0] distance);
        begin
            distance_index = distance[3] ? distance + 4'd7 : distance + 4'd6;
        end
    endfunction

    function automatic covered(input [1:0] kind, input [35:0] vpn, input [15:0] asid, input is_global,
                               input size, input [35:0] target_vpn, input [15:0] target_asid);
        reg va_match;
        reg asid_match;
        begin
            va_match   = size ? (vpn[35:9] == target_vpn[35:9]) : (vpn == target_vpn);
            asid_match = asid == target_asid;
            case (kind)
                2'd0:    covered = 1'b1;
                2'd1:    covered = !is_global && asid_match;
                2'd2:    covered = va_match;
                default: covered = va_match && (is_global || asid_match);
            endcase
        end
    endfunction

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    reg  [ENTRIES-1:0] valid;
    reg  [ENTRIES-1:0] used;
    reg  [3:0]         write_ptr;

    wire [35:0]  entry_vpn      [0:ENTRIES-1];
    wire [15:0]  entry_asid     [0:ENTRIES-1];
    wire         entry_global   [0:ENTRIES-1];
    wire         entry_size     [0:ENTRIES-1];
    wire [35:0]  entry_ppn      [0:ENTRIES-1];
    wire [7:0]   entry_attr     [0:ENTRIES-1];
    wire         entry_dok      [0:ENTRIES-1];
    wire [3:0]   entry_distance [0:ENTRIES-1];

    reg  [SAMPLES-1:0] sample_valid;
    reg  [2:0]         sample_ptr;

    wire [35:0]  sample_vpn      [0:SAMPLES-1];
    wire [15:0]  sample_asid     [0:SAMPLES-1];
    wire         sample_size     [0:SAMPLES-1];
    wire [3:0]   sample_distance [0:SAMPLES-1];

    reg  [3:0]   usefulness [0:13];

    // ------------------------------------------------------------------------
    // Admission
    // ------------------------------------------------------------------------

    wire [3:0]   offer_index = distance_index(offer_distance);
    wire         offer_live  = offer_valid && !mp_hold;
    reg          offer_useful;

    always_comb begin
        offer_useful = 1'b0;
        for (integer i = 0; i < 14; i = i + 1) begin
            if (offer_index == i[3:0]) begin
                offer_useful = usefulness[i][3];
            end
        end
    end

    wire         admit       = offer_live && ctrl_pfb_enable && offer_useful;
    wire         sample      = offer_live && !admit;

    wire [ENTRIES-1:0] admit_onehot  = admit  ? ({{(ENTRIES-1){1'b0}}, 1'b1} << write_ptr)  : {ENTRIES{1'b0}};
    wire [SAMPLES-1:0] sample_onehot = sample ? ({{(SAMPLES-1){1'b0}}, 1'b1} << sample_ptr) : {SAMPLES{1'b0}};

    wire         evict_unused = admit && valid[write_ptr] && !used[write_ptr];

    // ------------------------------------------------------------------------
    // Search
    // ------------------------------------------------------------------------

    reg  [ENTRIES-1:0] match;
    reg  [SAMPLES-1:0] sample_match;
    reg  [ENTRIES-1:0] hit_vector;
    reg  [SAMPLES-1:0] sample_hit_vector;
    reg                t3_valid;

    always_comb begin
        for (integer i = 0; i < ENTRIES; i = i + 1) begin
            match[i] = valid[i]
                    && (entry_size[i] ? (entry_vpn[i][35:9] == search_vpn[35:9]) : (entry_vpn[i] == search_vpn))
                    && (entry_global[i] || (entry_asid[i] == search_asid));
        end
        for (integer i = 0; i < SAMPLES; i = i + 1) begin
            sample_match[i] = sample_valid[i]
                           && (sample_size[i] ? (sample_vpn[i][35:9] == search_vpn[35:9]) : (sample_vpn[i] == search_vpn))
                           && (sample_asid[i] == search_asid);
        end
    end

    // an entry overwritten at this edge must not be reported as the hit in the next cycle
    always_ff @(posedge clk) begin
        if (rst) begin
            t3_valid          <= 1'b0;
            hit_vector        <= {ENTRIES{1'b0}};
            sample_hit_vector <= {SAMPLES{1'b0}};
        end else begin
            t3_valid          <= search_valid;
            hit_vector        <= search_valid ? (match & ~admit_onehot) : {ENTRIES{1'b0}};
            sample_hit_vector <= search_valid ? (sample_match & ~sample_onehot) : {SAMPLES{1'b0}};
        end
    end

    // lowest hit wins to avoid mixing two copies of one page
    reg  [3:0]   hit_entry;
    reg  [2:0]   sample_entry;

    always_comb begin
        hit_entry = 4'd0;
        for (integer i = ENTRIES - 1; i >= 0; i = i - 1) begin
            if (hit_vector[i]) begin
                hit_entry = i[3:0];
            end
        end
        sample_entry = 3'd0;
        for (integer i = SAMPLES - 1; i >= 0; i = i - 1) begin
            if (sample_hit_vector[i]) begin
                sample_entry = i[2:0];
            end
        end
    end

    assign hit        = |hit_vector;
    assign hit_global = entry_global[hit_entry];
    assign hit_size   = entry_size[hit_entry];
    assign hit_dok    = entry_dok[hit_entry];
    assign hit_attr   = entry_attr[hit_entry];
    assign hit_ppn    = entry_ppn[hit_entry];

    wire         sample_hit = t3_valid && !hit && (|sample_hit_vector);

    // ------------------------------------------------------------------------
    // Usefulness counters
    // ------------------------------------------------------------------------

    wire         count_up      = (hit && hit_use) || sample_hit;
    wire [3:0]   up_index      = (hit && hit_use) ? distance_index(entry_distance[hit_entry])
                                                  : distance_index(sample_distance[sample_entry]);
    wire [3:0]   down_index    = distance_index(entry_distance[write_ptr]);

    always_ff @(posedge clk) begin
        if (rst) begin
            for (integer i = 0; i < 14; i = i + 1) begin
                usefulness[i] <= 4'd8;
            end
        end else begin
            for (integer i = 0; i < 14; i = i + 1) begin
                if (count_up && (up_index == i[3:0]) && !(evict_unused && (down_index == i[3:0]))) begin
                    if (usefulness[i] != 4'd15) begin
                        usefulness[i] <= usefulness[i] + 4'd1;
                    end
                end else if (evict_unused && (down_index == i[3:0]) && !(count_up && (up_index == i[3:0]))) begin
                    if (usefulness[i] != 4'd0) begin
                        usefulness[i] <= usefulness[i] - 4'd1;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Entry control
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            valid        <= {ENTRIES{1'b0}};
            used         <= {ENTRIES{1'b0}};
            write_ptr    <= 4'd0;
            sample_valid <= {SAMPLES{1'b0}};
            sample_ptr   <= 3'd0;
        end else begin
            if (hit && hit_use) begin
                used[hit_entry] <= 1'b1;
            end
            if (hit && hit_free) begin
                valid[hit_entry] <= 1'b0;
            end
            if (sample_hit) begin
                sample_valid[sample_entry] <= 1'b0;
            end

            if (admit) begin
                valid[write_ptr] <= 1'b1;
                used[write_ptr]  <= 1'b0;
                write_ptr        <= write_ptr + 4'd1;
            end
            if (sample) begin
                sample_valid[sample_ptr] <= 1'b1;
                sample_ptr               <= sample_ptr + 3'd1;
            end

            if (mp_commit) begin
                for (integer i = 0; i < ENTRIES; i = i + 1) begin
                    if (covered(op_kind, entry_vpn[i], entry_asid[i], entry_global[i], entry_size[i], op_vpn, op_asid)) begin
                        valid[i] <= 1'b0;
                    end
                end
                for (integer i = 0; i < SAMPLES; i = i + 1) begin
                    if (covered(op_kind, sample_vpn[i], sample_asid[i], 1'b0, sample_size[i], op_vpn, op_asid)) begin
                        sample_valid[i] <= 1'b0;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Entry data, clock gated on admission
    // ------------------------------------------------------------------------

    genvar e;

    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
            wire        gated_clk;
            reg  [35:0] vpn_q;
            reg  [15:0] asid_q;
            reg         global_q;
            reg         size_q;
            reg  [35:0] ppn_q;
            reg  [7:0]  attr_q;
            reg         dok_q;
            reg  [3:0]  distance_q;

            dtlb_clock_gate u_gate (
                .clk         (clk),
                .enable      (admit_onehot[e]),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always_ff @(posedge gated_clk) begin
                vpn_q      <= offer_vpn;
                asid_q     <= offer_asid;
                global_q   <= offer_global;
                size_q     <= offer_size;
                ppn_q      <= offer_ppn;
                attr_q     <= offer_attr;
                dok_q      <= offer_dok;
                distance_q <= offer_distance;
            end

            assign entry_vpn[e]      = vpn_q;
            assign entry_asid[e]     = asid_q;
            assign entry_global[e]   = global_q;
            assign entry_size[e]     = size_q;
            assign entry_ppn[e]      = ppn_q;
            assign entry_attr[e]     = attr_q;
            assign entry_dok[e]      = dok_q;
            assign entry_distance[e] = distance_q;
        end

        for (e = 0; e < SAMPLES; e = e + 1) begin : g_sample
            wire        gated_clk;
            reg  [35:0] vpn_q;
            reg  [15:0] asid_q;
            reg         size_q;
            reg  [3:0]  distance_q;

            dtlb_clock_gate u_gate (
                .clk         (clk),
                .enable      (sample_onehot[e]),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always_ff @(posedge gated_clk) begin
                vpn_q      <= offer_vpn;
                asid_q     <= offer_asid;
                size_q     <= offer_size;
                distance_q <= offer_distance;
            end

            assign sample_vpn[e]      = vpn_q;
            assign sample_asid[e]     = asid_q;
            assign sample_size[e]     = size_q;
            assign sample_distance[e] = distance_q;
        end
    endgenerate

endmodule
