// ----------------------------------------------------------------------------
// slvt_empty.v   Netlist without standard cells
// ----------------------------------------------------------------------------

module slvt_empty (
    input  wire a,
    output wire y
);

    assign y = a;

endmodule
