// ============================================================================
// llr_sync.sv : two-flop synchronizer wrapper
// ============================================================================

module llr_sync (
    input  logic clk,
    input  logic d,
    output logic q
);

    logic stage1_n;

    // Each flop gives QN, so the second stage restores the polarity
    DFFHQNx1_ASAP7_75t_R u_stage1 (
        .CLK (clk),
        .D   (d),
        .QN  (stage1_n)
    );

    DFFHQNx1_ASAP7_75t_R u_stage2 (
        .CLK (clk),
        .D   (stage1_n),
        .QN  (q)
    );

endmodule
