// ----------------------------------------------------------------------------
// scan_shift_tb.sv   Scan shift through every chain of the netlist
// ----------------------------------------------------------------------------

module scan_shift_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // chain lengths, written from the chain file by scan_shift_check.sh
    `include "scan_chains.svh"

    localparam real SHIFT_PERIOD = 10.0;
    localparam int  EXTRA_SHIFTS = 200;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // clk and pclk shift together, as the shift constraints define them.
    logic clk = 1'b0;

    always #(SHIFT_PERIOD / 2.0) clk = ~clk;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic        scan_en = 1'b1;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;

    // The other inputs are left open: with scan_en at 1 every flop takes its
    // scan input, and the clock gates pass the clock whatever their enable.
    parsley_dtlb dut (
        .clk      (clk),
        .pclk     (clk),
        .rst_n    (1'b1),
        .presetn  (1'b1),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // ------------------------------------------------------------------------
    // Stimulus and check
    // ------------------------------------------------------------------------

    // Bit t of chain i enters at the rising edge t and leaves at scan_out[i]
    // after the rising edge t + length - 1. Each SDFH passes its state on
    // through QN, so the bit arrives inverted when the length is odd.
    int longest;
    int shifts;
    logic pattern [CHAIN_COUNT][$];
    int compared   [CHAIN_COUNT];
    int mismatches [CHAIN_COUNT];
    int unknowns   [CHAIN_COUNT];

    initial begin
        longest = 0;
        for (int i = 0; i < CHAIN_COUNT; i++) begin
            if (CHAIN_LENGTH[i] > longest) longest = CHAIN_LENGTH[i];
            compared[i]   = 0;
            mismatches[i] = 0;
            unknowns[i]   = 0;
        end
        shifts = longest + EXTRA_SHIFTS;

        for (int t = 0; t < shifts; t++) begin
            @(negedge clk);

            // outputs of the edge t - 1
            for (int i = 0; i < CHAIN_COUNT; i++) begin
                int source;
                source = t - CHAIN_LENGTH[i];
                if (source >= 0) begin
                    logic expected;
                    expected = pattern[i][source] ^ CHAIN_LENGTH[i][0];
                    compared[i]++;
                    if (scan_out[i] === 1'bx || scan_out[i] === 1'bz) begin
                        unknowns[i]++;
                        if (unknowns[i] <= 3) $display("UNKNOWN chain %0d shift %0d scan_out is %b", i, t, scan_out[i]);
                    end else if (scan_out[i] !== expected) begin
                        mismatches[i]++;
                        if (mismatches[i] <= 3) $display("MISMATCH chain %0d shift %0d scan_out %b expected %b", i, t, scan_out[i], expected);
                    end
                end
            end

            // inputs for the edge t
            for (int i = 0; i < CHAIN_COUNT; i++) begin
                logic bit_value;
                bit_value = $urandom % 2;
                pattern[i].push_back(bit_value);
                scan_in[i] = bit_value;
            end
        end

        // verdict
        begin
            int failed;
            failed = 0;
            for (int i = 0; i < CHAIN_COUNT; i++) begin
                string verdict;
                verdict = (mismatches[i] == 0 && unknowns[i] == 0 && compared[i] > 0) ? "PASS" : "FAIL";
                if (verdict == "FAIL") failed++;
                $display("CHAIN %0d length %0d compared %0d mismatches %0d unknowns %0d %s",
                         i, CHAIN_LENGTH[i], compared[i], mismatches[i], unknowns[i], verdict);
            end
            if (failed == 0) begin
                $display("RESULT PASS chains %0d shifts %0d", CHAIN_COUNT, shifts);
            end else begin
                $display("RESULT FAIL chains %0d failed %0d shifts %0d", CHAIN_COUNT, failed, shifts);
                $error("scan shift failed");
            end
        end
        $finish;
    end

endmodule
