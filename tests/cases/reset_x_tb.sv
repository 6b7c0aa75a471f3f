// ----------------------------------------------------------------------------
// reset_x_tb.sv   Control outputs known after reset, from X
// ----------------------------------------------------------------------------

module reset_x_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real PCLK_PERIOD  = 10.0;
    localparam int  RESET_PCLKS  = 6;
    localparam int  SYNC_CLKS    = 6;       // two synchronizer flops, the reset stage, the output register, margin
    localparam int  SYNC_PCLKS   = 5;
    localparam int  INIT_CLKS    = 300;
    localparam int  READY_LIMIT  = 400;
    localparam int  SETTLE_CLKS  = 20;
    localparam int  APB_LIMIT    = 20;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    logic clk  = 1'b0;
    logic pclk = 1'b0;

    // The grade's clk period comes from +clk_period_ns, so that the clk to
    // pclk ratio of the grade is simulated; without it the run stops.
    real clk_period;

    initial begin
        if (!$value$plusargs("clk_period_ns=%f", clk_period)) begin
            $display("RESULT FAIL no +clk_period_ns");
            $finish;
        end
        forever #(clk_period / 2.0) clk = ~clk;
    end

    initial begin
        #(3.3);
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
    end

    // ------------------------------------------------------------------------
    // Inputs, idle
    // ------------------------------------------------------------------------

    logic rst_n   = 1'b0;
    logic presetn = 1'b0;

    logic apb_psel    = 1'b0;
    logic apb_penable = 1'b0;

    wire         ls0_req_ready;
    wire         ls0_rsp_valid;
    wire         ls0_rsp_hit;
    wire         ls0_rsp_replay;
    wire [35:0]  ls0_rsp_ppn;
    wire [7:0]   ls0_rsp_attr;
    wire         ls1_req_ready;
    wire         ls1_rsp_valid;
    wire         ls1_rsp_hit;
    wire         ls1_rsp_replay;
    wire [35:0]  ls1_rsp_ppn;
    wire [7:0]   ls1_rsp_attr;
    wire         ls_fill_valid;
    wire [35:0]  ls_fill_vpn;
    wire         ls_fill_fault;
    wire [15:0]  ls_fill_asid;
    wire         walk_req_valid;
    wire [35:0]  walk_req_vpn;
    wire [15:0]  walk_req_asid;
    wire         walk_req_store;
    wire         walk_rsp_ready;
    wire         inv_ready;
    wire         inv_done;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire [15:0]  scan_out;

    parsley_dtlb dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .pclk            (pclk),
        .presetn         (presetn),
        .ls0_base_valid  (1'b0),
        .ls0_base        (48'd0),
        .ls0_req_valid   (1'b0),
        .ls0_req_ea      (48'd0),
        .ls0_req_pc_hash (16'd0),
        .ls0_req_store   (1'b0),
        .ls0_req_ready   (ls0_req_ready),
        .ls0_rsp_valid   (ls0_rsp_valid),
        .ls0_rsp_hit     (ls0_rsp_hit),
        .ls0_rsp_replay  (ls0_rsp_replay),
        .ls0_rsp_ppn     (ls0_rsp_ppn),
        .ls0_rsp_attr    (ls0_rsp_attr),
        .ls1_base_valid  (1'b0),
        .ls1_base        (48'd0),
        .ls1_req_valid   (1'b0),
        .ls1_req_ea      (48'd0),
        .ls1_req_pc_hash (16'd0),
        .ls1_req_store   (1'b0),
        .ls1_req_ready   (ls1_req_ready),
        .ls1_rsp_valid   (ls1_rsp_valid),
        .ls1_rsp_hit     (ls1_rsp_hit),
        .ls1_rsp_replay  (ls1_rsp_replay),
        .ls1_rsp_ppn     (ls1_rsp_ppn),
        .ls1_rsp_attr    (ls1_rsp_attr),
        .ls_fill_valid   (ls_fill_valid),
        .ls_fill_vpn     (ls_fill_vpn),
        .ls_fill_fault   (ls_fill_fault),
        .ls_fill_asid    (ls_fill_asid),
        .walk_req_valid  (walk_req_valid),
        .walk_req_ready  (1'b1),
        .walk_req_vpn    (walk_req_vpn),
        .walk_req_asid   (walk_req_asid),
        .walk_req_store  (walk_req_store),
        .walk_rsp_valid  (1'b0),
        .walk_rsp_ready  (walk_rsp_ready),
        .walk_rsp_vpn    (36'd0),
        .walk_rsp_asid   (16'd0),
        .walk_rsp_line   (512'd0),
        .walk_rsp_index  (3'd0),
        .walk_rsp_size   (1'b0),
        .walk_rsp_fault  (1'b0),
        .walk_idle       (1'b1),
        .inv_valid       (1'b0),
        .inv_ready       (inv_ready),
        .inv_op          (3'd0),
        .inv_asid        (16'd0),
        .inv_vpn         (36'd0),
        .inv_done        (inv_done),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (1'b0),
        .apb_paddr       (12'd0),
        .apb_pwdata      (32'd0),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .scan_en         (1'b0),
        .scan_in         (16'd0),
        .scan_out        (scan_out)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    localparam int CLK_OUTPUTS = 9;

    wire [CLK_OUTPUTS-1:0] clk_controls = {
        ls0_rsp_valid, ls1_rsp_valid, ls0_req_ready, ls1_req_ready, ls_fill_valid,
        walk_req_valid, walk_rsp_ready, inv_ready, inv_done};

    string clk_names [CLK_OUTPUTS] = '{
        "ls0_rsp_valid", "ls1_rsp_valid", "ls0_req_ready", "ls1_req_ready", "ls_fill_valid",
        "walk_req_valid", "walk_rsp_ready", "inv_ready", "inv_done"};

    wire [1:0] pclk_controls = {apb_pready, apb_pslverr};
    string     pclk_names [2] = '{"apb_pready", "apb_pslverr"};

    bit    clk_watch;
    bit    pclk_watch;
    string phase = "reset";
    int    unknowns;
    int    reported [string];

    // The outputs are sampled at the falling edge, half a period after the
    // registers that drive them.
    always @(negedge clk) begin
        if (clk_watch) begin
            for (int i = 0; i < CLK_OUTPUTS; i++) begin
                if ($isunknown(clk_controls[CLK_OUTPUTS-1-i]))
                    note_unknown(clk_names[i], clk_controls[CLK_OUTPUTS-1-i]);
            end
        end
    end

    always @(negedge pclk) begin
        if (pclk_watch) begin
            for (int i = 0; i < 2; i++) begin
                if ($isunknown(pclk_controls[1-i]))
                    note_unknown(pclk_names[i], pclk_controls[1-i]);
            end
        end
    end

    function automatic void note_unknown(string name, logic value);
        string key = {phase, " ", name};
        unknowns++;
        if (!reported.exists(key)) begin
            reported[key] = 1;
            $display("UNKNOWN %s is %b in %s at %0t", name, value, phase, $realtime);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    int ready_cycle;
    int cycles_since_release = -1;
    int apb_cycles;
    bit apb_error;

    always @(posedge clk) begin
        if (cycles_since_release >= 0)
            cycles_since_release++;
    end

    initial begin
        $timeformat(-12, 0, " ps", 0);

        // reset asserted from time zero, checked once the synchronizers pass it
        fork
            begin
                repeat (SYNC_CLKS) @(posedge clk);
                clk_watch = 1;
            end
            begin
                repeat (SYNC_PCLKS) @(posedge pclk);
                pclk_watch = 1;
            end
        join
        repeat (RESET_PCLKS - SYNC_PCLKS) @(posedge pclk);

        // release both at a falling clk edge
        @(negedge clk);
        rst_n      = 1'b1;
        presetn    = 1'b1;
        cycles_since_release = 0;
        phase      = "release";
        clk_watch  = 0;
        pclk_watch = 0;
        fork
            begin
                repeat (SYNC_CLKS) @(posedge clk);
                clk_watch = 1;
            end
            begin
                repeat (SYNC_PCLKS) @(posedge pclk);
                pclk_watch = 1;
            end
        join

        // idle through the L2 initialization
        phase       = "initialization";
        ready_cycle = -1;
        while (cycles_since_release < READY_LIMIT) begin
            @(negedge clk);
            if (ready_cycle < 0 && ls0_req_ready === 1'b1 && ls1_req_ready === 1'b1)
                ready_cycle = cycles_since_release;
            if (ready_cycle >= 0 && cycles_since_release >= INIT_CLKS)
                break;
        end

        phase = "idle";
        repeat (SETTLE_CLKS) @(posedge clk);
        @(negedge clk);

        // The APB reset handshake holds flops without a reset, so one read
        // must end without an error once both resets are over.
        phase = "apb read";
        @(posedge pclk);
        apb_psel = 1'b1;
        @(posedge pclk);
        apb_penable = 1'b1;
        apb_cycles  = 0;
        do begin
            @(posedge pclk);
            apb_cycles++;
        end while (apb_pready !== 1'b1 && apb_cycles < APB_LIMIT);
        apb_error   = apb_pready !== 1'b1 || apb_pslverr !== 1'b0;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        if (apb_error)
            $display("APB READ pready %b pslverr %b after %0d pclk cycles", apb_pready, apb_pslverr, apb_cycles);
        @(negedge clk);

        if (ready_cycle < 0)
            $display("NOT READY ls0_req_ready %b ls1_req_ready %b after %0d cycles",
                     ls0_req_ready, ls1_req_ready, READY_LIMIT);
        if (ls0_req_ready !== 1'b1 || ls1_req_ready !== 1'b1) begin
            $display("NOT READY ls0_req_ready %b ls1_req_ready %b at the end", ls0_req_ready, ls1_req_ready);
            ready_cycle = -1;
        end

        if (unknowns == 0 && ready_cycle >= 0 && !apb_error) begin
            $display("RESULT PASS unknowns 0 ready_cycle %0d clk_period_ns %.3f", ready_cycle, clk_period);
        end else begin
            $display("RESULT FAIL unknowns %0d ready_cycle %0d clk_period_ns %.3f", unknowns, ready_cycle, clk_period);
            $error("control outputs unknown, lookups never ready or the APB read failed");
        end
        $finish;
    end

endmodule
