// ----------------------------------------------------------------------------
// scan_flops.v : synthesis map of every flop to a scan flop
// ----------------------------------------------------------------------------

// The scan enable and scan input are tied low here. The floorplan joins SE
// to scan_en and the placement stitches SI into the chains.
module $_DFF_P_ (
    input  D,
    input  C,
    output Q
);

    wire QN;

    SDFHx1_ASAP7_75t_L _TECHMAP_REPLACE_ (
        .CLK (C),
        .D   (D),
        .SE  (1'b0),
        .SI  (1'b0),
        .QN  (QN)
    );

    $_NOT_ inverter (
        .A (QN),
        .Y (Q)
    );

endmodule
