// ----------------------------------------------------------------------------
// dtlb_reset_sync.v   Reset synchronizer to an active-high synchronous reset
// ----------------------------------------------------------------------------

module dtlb_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    output wire rst
);

    wire released;

    // no ASAP7 scan flop has an asynchronous reset, so the reset is sampled like any other input
    dtlb_sync #(.WIDTH(1)) u_sync (
        .clk (clk),
        .d   (rst_in_n),
        .q   (released)
    );

    assign rst = ~released;

endmodule
