// ============================================================================
// llr_rst_sync.sv : reset synchronizer, asynchronous assertion
// ============================================================================

module llr_rst_sync (
    input  logic clk,
    input  logic rst_in_n,
    output logic rst_out_n
);

    logic stage1_n;
    logic stage2_n;

    // Stage 1 is set in reset (QN low) and stage 2 cleared (QN high)
    DFFASRHQNx1_ASAP7_75t_R u_stage1 (
        .CLK    (clk),
        .D      (1'b0),
        .SETN   (rst_in_n),
        .RESETN (1'b1),
        .QN     (stage1_n)
    );

    DFFASRHQNx1_ASAP7_75t_R u_stage2 (
        .CLK    (clk),
        .D      (stage1_n),
        .SETN   (1'b1),
        .RESETN (rst_in_n),
        .QN     (stage2_n)
    );

    INVx2_ASAP7_75t_R u_out_inv (
        .A (stage2_n),
        .Y (rst_out_n)
    );

endmodule
