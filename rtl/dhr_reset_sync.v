// ----------------------------------------------------------------------------
// dhr_reset_sync.v : reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------

module dhr_reset_sync (
    input  wire clk,
    input  wire reset_pin_n,
    input  wire test_mode,
    output wire reset_raw_n,
    output wire reset_n
);

    wire first_stage_qn;

    // The cells have inverted outputs. The first stage resets to QN = 1 and
    // loads D = 1, so its QN falls at the first edge after release. The second
    // stage sets to QN = 0 and loads that QN, so it rises at the second edge.
    DFFASRHQNx1_ASAP7_75t_L u_first (
        .CLK    (clk),
        .D      (1'b1),
        .RESETN (reset_pin_n),
        .SETN   (1'b1),
        .QN     (first_stage_qn)
    );

    DFFASRHQNx1_ASAP7_75t_L u_second (
        .CLK    (clk),
        .D      (first_stage_qn),
        .RESETN (1'b1),
        .SETN   (reset_pin_n),
        .QN     (reset_raw_n)
    );

    assign reset_n = reset_raw_n | test_mode;

endmodule
