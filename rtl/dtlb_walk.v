// ----------------------------------------------------------------------------
// dtlb_walk.v   Walker request queue, response match and line register
// ----------------------------------------------------------------------------

module dtlb_walk (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_ready,
    input  wire         scan_en,
    input  wire         mp_init_done,
    input  wire         mp_hold,

    // walker request
    output reg          walk_req_valid,
    input  wire         walk_req_ready,
    output reg  [35:0]  walk_req_vpn,
    output reg  [15:0]  walk_req_asid,
    output reg          walk_req_store,

    // walker response
    input  wire         walk_rsp_valid,
    output reg          walk_rsp_ready,
    input  wire [35:0]  walk_rsp_vpn,
    input  wire [15:0]  walk_rsp_asid,
    input  wire [511:0] walk_rsp_line,
    input  wire [2:0]   walk_rsp_index,
    input  wire         walk_rsp_size,
    input  wire         walk_rsp_fault,
    input  wire         walk_idle,

    // new walks from the L2 slots
    input  wire         push,
    input  wire [2:0]   push_entry,
    input  wire [1:0]   push_copy,

    // miss queue reads
    output wire [2:0]   req_entry,
    input  wire [35:0]  req_vpn,
    input  wire [15:0]  req_asid,
    input  wire         req_store,
    output wire [2:0]   open_entry,
    input  wire [35:0]  open_vpn,
    input  wire [15:0]  open_asid,
    input  wire [7:0]   entry_drop,

    // L2 fill source
    output wire         fill_valid,
    output wire [2:0]   fill_entry,
    output wire [1:0]   fill_copy,
    output wire [35:0]  fill_vpn,
    output wire [15:0]  fill_asid,
    output wire         fill_global,
    output wire         fill_size,
    output wire         fill_dok,
    output wire [7:0]   fill_attr,
    output wire [35:0]  fill_ppn,
    input  wire         fill_grant,
    input  wire         fill_release,

    // completion without a fill
    output reg  [7:0]   walk_done,
    output reg  [7:0]   walk_fault,
    output reg  [3:0]   release_copy,

    // neighbours to the prefetch buffer
    output reg          offer_valid,
    output wire [35:0]  offer_vpn,
    output wire [15:0]  offer_asid,
    output wire         offer_global,
    output wire         offer_size,
    output wire [35:0]  offer_ppn,
    output wire [7:0]   offer_attr,
    output wire         offer_dok,
    output wire [3:0]   offer_distance,

    output reg          ev_walk
);

    // ------------------------------------------------------------------------
    // Walk order queue: head..sent open, sent..tail waiting to be sent
    // ------------------------------------------------------------------------

    reg  [2:0]  slot_entry [0:3];
    reg  [1:0]  slot_copy  [0:3];
    reg  [2:0]  head;
    reg  [2:0]  sent;
    reg  [2:0]  tail;

    wire        has_open    = head != sent;
    wire        has_waiting = sent != tail;
    wire        handshake   = walk_req_valid && walk_req_ready;

    assign req_entry  = slot_entry[sent[1:0]];
    assign open_entry = slot_entry[head[1:0]];

    always_ff @(posedge clk) begin
        if (push) begin
            slot_entry[tail[1:0]] <= push_entry;
            slot_copy[tail[1:0]]  <= push_copy;
        end
    end

    // A walk from before a reset may still be answered, and its response would
    // serve a new request of the same page, so no request is sent until the
    // walker has been seen idle. Earlier responses find no open request and
    // are dropped.
    reg         walker_clear;

    always_ff @(posedge clk) begin
        if (rst) begin
            walker_clear <= 1'b0;
        end else if (walk_idle) begin
            walker_clear <= 1'b1;
        end
    end

    // the request register holds the oldest unsent walk until the walker takes it
    always_ff @(posedge clk) begin
        if (rst) begin
            walk_req_valid <= 1'b0;
            walk_req_vpn   <= 36'd0;
            walk_req_asid  <= 16'd0;
            walk_req_store <= 1'b0;
            ev_walk        <= 1'b0;
        end else begin
            ev_walk <= handshake;
            if (handshake) begin
                walk_req_valid <= 1'b0;
            end else if (!walk_req_valid && has_waiting && walker_clear) begin
                walk_req_valid <= 1'b1;
                walk_req_vpn   <= req_vpn;
                walk_req_asid  <= req_asid;
                walk_req_store <= req_store;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Line register
    // ------------------------------------------------------------------------

    localparam LINE_FREE   = 2'd0;
    localparam LINE_CHECK  = 2'd1;
    localparam LINE_ACTIVE = 2'd2;

    reg  [1:0]  line_state;
    reg  [2:0]  line_entry;
    reg  [1:0]  line_copy;
    reg         fill_pending;
    reg         fill_busy;
    reg  [7:0]  offer_mask;

    wire        accept = walk_rsp_valid && walk_rsp_ready;
    wire        line_gated_clk;

    reg  [43:0] line_pte [0:7];
    reg  [35:0] line_vpn;
    reg  [15:0] line_asid;
    reg  [2:0]  line_index;
    reg         line_size;
    reg         line_fault;

    dtlb_clock_gate u_line_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (line_gated_clk)
    );

    // usable leaf check
    reg  [7:0]  rsp_usable;

    always_comb begin
        for (integer j = 0; j < 8; j = j + 1) begin
            rsp_usable[j] = walk_rsp_line[64*j]
                && (walk_rsp_line[64*j+1] || walk_rsp_line[64*j+3])
                && !(walk_rsp_line[64*j+2] && !walk_rsp_line[64*j+1])
                && (walk_rsp_line[64*j+46 +: 18] == 18'd0)
                && !(walk_rsp_size && (walk_rsp_line[64*j+10 +: 9] != 9'd0));
        end
    end

    // keep PPN and the low attribute byte of each PTE
    reg  [7:0]  usable;

    always_ff @(posedge line_gated_clk) begin
        for (integer j = 0; j < 8; j = j + 1) begin
            line_pte[j] <= {walk_rsp_line[64*j+10 +: 36], walk_rsp_line[64*j +: 8]};
        end
        usable     <= rsp_usable;
        line_vpn   <= walk_rsp_vpn;
        line_asid  <= walk_rsp_asid;
        line_index <= walk_rsp_index;
        line_size  <= walk_rsp_size;
        line_fault <= walk_rsp_fault;
    end

    wire [43:0] own_pte   = line_pte[line_index];
    wire        own_match = has_open && (line_vpn == open_vpn) && (line_asid == open_asid);
    wire        own_drop  = mp_hold || entry_drop[slot_entry[head[1:0]]];
    wire        own_fault = line_fault || !usable[line_index];

    // ------------------------------------------------------------------------
    // Fill source
    // ------------------------------------------------------------------------

    assign fill_valid  = fill_pending;
    assign fill_entry  = line_entry;
    assign fill_copy   = line_copy;
    assign fill_vpn    = line_vpn;
    assign fill_asid   = line_asid;
    assign fill_global = own_pte[5];
    assign fill_size   = line_size;
    assign fill_dok    = own_pte[7] || !own_pte[2];
    assign fill_attr   = own_pte[7:0];
    assign fill_ppn    = own_pte[43:8];

    // ------------------------------------------------------------------------
    // Neighbour offers, one a cycle
    // ------------------------------------------------------------------------

    reg  [2:0]  offer_slot;

    always_comb begin
        offer_slot = 3'd0;
        for (integer j = 7; j >= 0; j = j - 1) begin
            if (offer_mask[j]) begin
                offer_slot = j[2:0];
            end
        end
        offer_valid = (line_state == LINE_ACTIVE) && (|offer_mask) && !mp_hold;
    end

    wire [43:0] offer_pte = line_pte[offer_slot];

    assign offer_vpn      = line_size ? {line_vpn[35:12], offer_slot, line_vpn[8:0]} : {line_vpn[35:3], offer_slot};
    assign offer_asid     = line_asid;
    assign offer_global   = offer_pte[5];
    assign offer_size     = line_size;
    assign offer_ppn      = offer_pte[43:8];
    assign offer_attr     = offer_pte[7:0];
    assign offer_dok      = offer_pte[7] || !offer_pte[2];
    assign offer_distance = {1'b0, offer_slot} - {1'b0, line_index};

    // ------------------------------------------------------------------------
    // Line control
    // ------------------------------------------------------------------------

    // a fill that has no slot yet when maintenance holds is given up, because it must install nothing
    wire        fill_cancel = fill_pending && mp_hold;
    wire        check_done  = (line_state == LINE_CHECK) && own_match;

    always_comb begin
        walk_done    = 8'd0;
        walk_fault   = 8'd0;
        release_copy = 4'd0;
        if (check_done && (own_drop || own_fault)) begin
            walk_done[slot_entry[head[1:0]]]  = 1'b1;
            walk_fault[slot_entry[head[1:0]]] = !own_drop;
            release_copy[slot_copy[head[1:0]]] = 1'b1;
        end
        if (fill_cancel) begin
            walk_done[line_entry]   = 1'b1;
            release_copy[line_copy] = 1'b1;
        end
    end

    reg  [1:0]  next_state;

    always_comb begin
        next_state = line_state;
        case (line_state)
            LINE_FREE: begin
                if (accept) begin
                    next_state = LINE_CHECK;
                end
            end
            LINE_CHECK: begin
                if (own_match && !own_drop && !own_fault) begin
                    next_state = LINE_ACTIVE;
                end else begin
                    next_state = LINE_FREE;
                end
            end
            default: begin
                if (!(fill_pending && !fill_cancel) && !(fill_busy && !fill_release)
                    && ((offer_mask & ~(offer_valid ? (8'd1 << offer_slot) : 8'd0)) == 8'd0 || mp_hold)) begin
                    next_state = LINE_FREE;
                end
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst_ready || rst)
            walk_rsp_ready <= 1'b0;
        else
            walk_rsp_ready <= mp_init_done && (next_state == LINE_FREE);
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            head           <= 3'd0;
            sent           <= 3'd0;
            tail           <= 3'd0;
            line_state     <= LINE_FREE;
            line_entry     <= 3'd0;
            line_copy      <= 2'd0;
            fill_pending   <= 1'b0;
            fill_busy      <= 1'b0;
            offer_mask     <= 8'd0;
        end else begin
            if (push) begin
                tail <= tail + 3'd1;
            end
            if (handshake) begin
                sent <= sent + 3'd1;
            end
            if (check_done) begin
                head <= head + 3'd1;
            end

            line_state     <= next_state;

            if (check_done && !own_drop && !own_fault) begin
                line_entry   <= slot_entry[head[1:0]];
                line_copy    <= slot_copy[head[1:0]];
                fill_pending <= 1'b1;
                offer_mask   <= usable & ~(8'd1 << line_index);
            end else begin
                if (fill_cancel || fill_grant) begin
                    fill_pending <= 1'b0;
                end
                if (fill_grant) begin
                    fill_busy <= 1'b1;
                end else if (fill_release) begin
                    fill_busy <= 1'b0;
                end
                if (mp_hold) begin
                    offer_mask <= 8'd0;
                end else if (offer_valid) begin
                    offer_mask[offer_slot] <= 1'b0;
                end
            end
        end
    end

endmodule
