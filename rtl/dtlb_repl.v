// ----------------------------------------------------------------------------
// dtlb_repl.v   L2 replacement state, reuse counters, pending set words
// ----------------------------------------------------------------------------

module dtlb_repl (
    input  wire         clk,
    input  wire         rst,
    input  wire         ctrl_dead_enable,

    // slot commands, first cycle
    input  wire         cmd_lookup,
    input  wire         cmd_fill,
    input  wire         cmd_writeback,
    input  wire         cmd_init,
    input  wire         cmd_train,
    input  wire         cmd_kill,
    input  wire [7:0]   cmd_set,
    input  wire [15:0]  cmd_pc_hash,
    input  wire [1:0]   cmd_copy,
    input  wire [7:0]   cmd_kill_mask,
    output wire [2:0]   fill_way,

    // lookup result, third cycle
    input  wire         t3_hit,
    input  wire [2:0]   t3_hit_way,
    input  wire         t3_alloc,
    input  wire [1:0]   t3_alloc_copy,
    input  wire [7:0]   t3_tag_valid,

    // pending set words
    input  wire [3:0]   release_copy,
    output wire [3:0]   copy_free,
    output wire         wb_dirty,
    output wire [7:0]   wb_set,
    output wire         train_req,
    output reg          ev_train_drop
);

    // ------------------------------------------------------------------------
    // Word helpers, way field = {reused, dead, signature[10:0], lru[2:0]}
    // ------------------------------------------------------------------------

    function automatic [2:0] pick_victim(input [127:0] word, input [7:0] tag_valid, input dead_enable);
        reg [7:0]  dead;
        integer    j;
        begin
            pick_victim = 3'd0;
            for (j = 0; j < 8; j = j + 1) begin
                dead[j] = word[16*j+14];
            end
            for (j = 7; j >= 0; j = j - 1) begin
                if (word[16*j +: 3] == 3'd7) begin
                    pick_victim = j[2:0];
                end
            end
            if (dead_enable && (|dead)) begin
                for (j = 7; j >= 0; j = j - 1) begin
                    if (dead[j]) begin
                        pick_victim = j[2:0];
                    end
                end
            end
            for (j = 7; j >= 0; j = j - 1) begin
                if (!tag_valid[j]) begin
                    pick_victim = j[2:0];
                end
            end
        end
    endfunction

    function automatic [127:0] promote(input [127:0] word, input [2:0] way, input reused,
                                       input dead, input [10:0] signature);
        reg [2:0]  rank;
        reg [2:0]  other;
        integer    j;
        begin
            rank = word[16*way +: 3];
            for (j = 0; j < 8; j = j + 1) begin
                other = word[16*j +: 3];
                if (j[2:0] == way) begin
                    promote[16*j +: 16] = {reused, dead, signature, 3'd0};
                end else if (other < rank) begin
                    promote[16*j +: 16] = {word[16*j+3 +: 13], other + 3'd1};
                end else begin
                    promote[16*j +: 16] = word[16*j +: 16];
                end
            end
        end
    endfunction

    // reset word: every way empty, lru rank equal to the way number
    localparam [127:0] INIT_WORD = {16'd7, 16'd6, 16'd5, 16'd4, 16'd3, 16'd2, 16'd1, 16'd0};

    // ------------------------------------------------------------------------
    // Path history and signature
    // ------------------------------------------------------------------------

    reg  [15:0] history;
    wire [15:0] mixed     = cmd_pc_hash ^ history;
    wire [10:0] signature = mixed[10:0] ^ {6'd0, mixed[15:11]};

    always_ff @(posedge clk) begin
        if (rst) begin
            history <= 16'd0;
        end else if (cmd_lookup) begin
            history <= {history[12:0], 3'd0} ^ cmd_pc_hash;
        end
    end

    // ------------------------------------------------------------------------
    // Pending copies and write-back buffer
    // ------------------------------------------------------------------------

    reg  [3:0]   copy_valid;
    reg  [7:0]   copy_set       [0:3];
    reg  [127:0] copy_word      [0:3];
    reg  [7:0]   copy_tag_valid [0:3];
    reg  [10:0]  copy_signature [0:3];
    reg  [3:0]   copy_pred;

    reg          wb_valid;
    reg          wb_dirty_q;
    reg  [7:0]   wb_set_q;
    reg  [127:0] wb_word;

    assign copy_free = ~copy_valid;
    assign wb_dirty  = wb_dirty_q;
    assign wb_set    = wb_set_q;

    // ------------------------------------------------------------------------
    // Lookup pipeline
    // ------------------------------------------------------------------------

    reg          t2_lookup;
    reg  [7:0]   t2_set;
    reg  [10:0]  t2_signature;
    reg          t3_lookup;
    reg  [7:0]   t3_set;
    reg  [10:0]  t3_signature;
    reg  [127:0] t3_word;
    reg  [3:0]   t3_count;

    wire [127:0] state_rdata;
    wire [31:0]  counter_rdata;

    always_ff @(posedge clk) begin
        if (rst) begin
            t2_lookup <= 1'b0;
            t3_lookup <= 1'b0;
        end else begin
            t2_lookup <= cmd_lookup;
            t3_lookup <= t2_lookup;
        end
    end

    // the hit buffer holds updates that the macro has not seen yet, so it overrides the read word
    always_ff @(posedge clk) begin
        if (cmd_lookup) begin
            t2_set       <= cmd_set;
            t2_signature <= signature;
        end
        if (t2_lookup) begin
            t3_set       <= t2_set;
            t3_signature <= t2_signature;
            t3_word      <= (wb_valid && (wb_set_q == t2_set)) ? wb_word : state_rdata;
            t3_count     <= counter_rdata[4*t2_signature[2:0] +: 4];
        end
    end

    wire [127:0] view_word = (wb_valid && (wb_set_q == t3_set)) ? wb_word : t3_word;
    wire         t3_pred   = t3_count >= 4'd12;
    wire [127:0] hit_word  = promote(view_word, t3_hit_way, 1'b1, t3_pred, t3_signature);
    wire [10:0]  hit_old_signature = view_word[16*t3_hit_way+3 +: 11];

    // ------------------------------------------------------------------------
    // Fill word from the pending copy
    // ------------------------------------------------------------------------

    wire [7:0]   fill_set        = copy_set[cmd_copy];
    wire [127:0] fill_base       = copy_word[cmd_copy];
    wire [7:0]   fill_tag_valid  = copy_tag_valid[cmd_copy];
    wire [2:0]   victim          = pick_victim(fill_base, fill_tag_valid, ctrl_dead_enable);
    wire [127:0] fill_word       = promote(fill_base, victim, 1'b0, copy_pred[cmd_copy], copy_signature[cmd_copy]);
    wire         victim_reused   = fill_base[16*victim+15];
    wire [10:0]  victim_signature = fill_base[16*victim+3 +: 11];

    assign fill_way = victim;

    // ------------------------------------------------------------------------
    // Copy and buffer updates
    // ------------------------------------------------------------------------


    always_ff @(posedge clk) begin
        if (rst) begin
            copy_valid <= 4'd0;
            wb_valid   <= 1'b0;
            wb_dirty_q <= 1'b0;
        end else begin
            copy_valid <= copy_valid & ~release_copy;

            if (cmd_fill) begin
                for (integer k = 0; k < 4; k = k + 1) begin
                    if (copy_valid[k] && (copy_set[k] == fill_set)) begin
                        copy_word[k]      <= fill_word;
                        copy_tag_valid[k] <= copy_tag_valid[k] | (8'd1 << victim);
                    end
                end
                copy_valid[cmd_copy] <= 1'b0;
                if (wb_valid && (wb_set_q == fill_set)) begin
                    wb_word    <= fill_word;
                    wb_dirty_q <= 1'b0;
                end
            end

            if (cmd_kill) begin
                for (integer k = 0; k < 4; k = k + 1) begin
                    if (copy_valid[k] && (copy_set[k] == cmd_set)) begin
                        copy_tag_valid[k] <= copy_tag_valid[k] & ~cmd_kill_mask;
                    end
                end
            end

            if (cmd_writeback) begin
                wb_dirty_q <= 1'b0;
            end

            if (t3_lookup && t3_hit) begin
                wb_valid   <= 1'b1;
                wb_dirty_q <= 1'b1;
                wb_set_q   <= t3_set;
                wb_word    <= hit_word;
                for (integer k = 0; k < 4; k = k + 1) begin
                    if (copy_valid[k] && (copy_set[k] == t3_set)) begin
                        copy_word[k] <= hit_word;
                    end
                end
            end

            if (t3_lookup && t3_alloc) begin
                copy_valid[t3_alloc_copy]     <= 1'b1;
                copy_set[t3_alloc_copy]       <= t3_set;
                copy_word[t3_alloc_copy]      <= view_word;
                copy_tag_valid[t3_alloc_copy] <= t3_tag_valid;
                copy_signature[t3_alloc_copy] <= t3_signature;
                copy_pred[t3_alloc_copy]      <= t3_pred;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Training queue, two entries
    // ------------------------------------------------------------------------

    localparam PHASE_READ  = 2'd0;
    localparam PHASE_WAIT  = 2'd1;
    localparam PHASE_WRITE = 2'd2;

    reg  [1:0]   train_count;
    reg  [10:0]  train_signature [0:1];
    reg  [1:0]   train_up;
    reg  [1:0]   train_phase;
    reg  [31:0]  train_word;

    wire         push_down = t3_lookup && t3_hit;
    wire         push_up   = cmd_fill && fill_tag_valid[victim] && !victim_reused;

    assign train_req = (train_count != 2'd0) && (train_phase != PHASE_WAIT);

    wire         train_pop   = cmd_train && (train_phase == PHASE_WRITE);
    wire [3:0]   train_old   = train_word[4*train_signature[0][2:0] +: 4];
    wire [3:0]   train_new   = train_up[0] ? ((train_old == 4'd15) ? train_old : train_old + 4'd1)
                                           : ((train_old == 4'd0)  ? train_old : train_old - 4'd1);

    reg  [31:0]  train_wdata;

    always_comb begin
        train_wdata = train_word;
        train_wdata[4*train_signature[0][2:0] +: 4] = train_new;
    end

    reg  [1:0]   kept;
    reg  [1:0]   next_count;
    reg          down_slot;
    reg  [1:0]   up_slot;
    reg          down_kept;
    reg          up_kept;

    // a full queue drops the newest training, which only costs prediction accuracy
    always_comb begin
        kept       = train_pop ? train_count - 2'd1 : train_count;
        down_kept  = push_down && (kept != 2'd2);
        down_slot  = kept[0];
        up_slot    = down_kept ? kept + 2'd1 : kept;
        up_kept    = push_up && (up_slot != 2'd2);
        next_count = up_kept ? up_slot + 2'd1 : up_slot;
    end

    always_ff @(posedge clk) begin
        if (train_pop) begin
            train_signature[0] <= train_signature[1];
            train_up[0]        <= train_up[1];
        end
        if (down_kept) begin
            train_signature[down_slot] <= hit_old_signature;
            train_up[down_slot]        <= 1'b0;
        end
        if (up_kept) begin
            train_signature[up_slot[0]] <= victim_signature;
            train_up[up_slot[0]]        <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            train_count   <= 2'd0;
            train_phase   <= PHASE_READ;
            ev_train_drop <= 1'b0;
        end else begin
            train_count   <= next_count;
            ev_train_drop <= (push_down && !down_kept) || (push_up && !up_kept);

            if (cmd_train && (train_phase == PHASE_READ)) begin
                train_phase <= PHASE_WAIT;
            end else if (train_phase == PHASE_WAIT) begin
                train_word  <= counter_rdata;
                train_phase <= PHASE_WRITE;
            end else if (train_pop) begin
                train_phase <= PHASE_READ;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    reg          state_en;
    reg          state_we;
    reg  [7:0]   state_addr;
    reg  [127:0] state_wdata;
    reg          counter_en;
    reg          counter_we;
    reg  [7:0]   counter_addr;
    reg  [31:0]  counter_wdata;

    always_comb begin
        state_en      = 1'b0;
        state_we      = 1'b0;
        state_addr    = cmd_set;
        state_wdata   = wb_word;
        counter_en    = 1'b0;
        counter_we    = 1'b0;
        counter_addr  = cmd_set;
        counter_wdata = train_wdata;
        if (cmd_init) begin
            state_en      = 1'b1;
            state_we      = 1'b1;
            state_wdata   = INIT_WORD;
            counter_en    = 1'b1;
            counter_we    = 1'b1;
            counter_wdata = 32'd0;
        end else if (cmd_lookup) begin
            state_en      = 1'b1;
            counter_en    = 1'b1;
            counter_addr  = signature[10:3];
        end else if (cmd_fill) begin
            state_en      = 1'b1;
            state_we      = 1'b1;
            state_addr    = fill_set;
            state_wdata   = fill_word;
        end else if (cmd_writeback) begin
            state_en      = 1'b1;
            state_we      = 1'b1;
            state_addr    = wb_set_q;
        end else if (cmd_train) begin
            counter_en    = 1'b1;
            counter_we    = train_phase == PHASE_WRITE;
            counter_addr  = train_signature[0][10:3];
        end
    end

    dtlb_sram_256x128 u_state (
        .clk   (clk),
        .en    (state_en),
        .we    (state_we),
        .addr  (state_addr),
        .wdata (state_wdata),
        .rdata (state_rdata)
    );

    dtlb_sram_256x32 u_counter (
        .clk   (clk),
        .en    (counter_en),
        .we    (counter_we),
        .addr  (counter_addr),
        .wdata (counter_wdata),
        .rdata (counter_rdata)
    );

endmodule
