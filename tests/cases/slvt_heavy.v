// ----------------------------------------------------------------------------
// slvt_heavy.v   Netlist with SLVT above the limit, three of five
// ----------------------------------------------------------------------------

module slvt_heavy (
    input  wire a,
    input  wire b,
    input  wire clk,
    output wire y
);

    wire n1;
    wire n2;
    wire n3;
    wire q;

    NAND2xp5_ASAP7_75t_SL u_nand (.Y(n1), .A(a), .B(b));
    INVx2_ASAP7_75t_SL    u_inv  (.Y(n2), .A(n1));
    BUFx2_ASAP7_75t_SL    u_buf  (.Y(n3), .A(n2));
    DFFHQNx1_ASAP7_75t_L  u_flop (.QN(q), .D(n3), .CLK(clk));
    INVx1_ASAP7_75t_L     u_out  (.Y(y), .A(q));

    // no logic, so not counted
    TAPCELL_ASAP7_75t_L   u_tap ();
    FILLER_ASAP7_75t_L    u_fill ();
    DECAPx2_ASAP7_75t_L   u_decap ();

endmodule
