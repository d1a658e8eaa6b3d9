// ============================================================================
// llr_clk_gen.sv : root clock mux, dividers and clock gates
// ============================================================================

module llr_clk_gen (
    input  logic       clk_lnk,
    input  logic       clk_scan,
    input  logic       scan_mode,
    input  logic       rst_lnk_sync,
    output logic       clk_lnk_top,
    output logic       clk_fab_regs,
    output logic [7:0] clk_lnk_port,
    output logic [7:0] clk_fab_port,
    output logic [7:0] clk_sb_port,
    output logic [7:0] clk_lnk_bank,
    output logic       clk_fab_out,
    output logic       clk_sb_out
);

    // ========================================================================
    // Root mux
    // ========================================================================

    logic clk_root;

    llr_ckmux u_root_mux (
        .clk0    (clk_lnk),
        .clk1    (clk_scan),
        .select  (scan_mode),
        .clk_out (clk_root)
    );

    // ========================================================================
    // Phase counter and gate enables
    // ========================================================================

    logic [1:0] phase;
    logic       fab_enable;
    logic       sb_enable;

    // phase[0] is the registered value of (phase[0] == 0), so it serves as
    // the fab enable without a second flop that synthesis would merge.
    assign fab_enable = phase[0];

    always_ff @(posedge clk_root) begin
        if (rst_lnk_sync) begin
            phase     <= 2'd0;
            sb_enable <= 1'b0;
        end else begin
            phase     <= phase + 2'd1;
            sb_enable <= (phase == 2'd0);
        end
    end

    // ========================================================================
    // Top-level gates
    // ========================================================================

    // The lnk gates are always on. They give clk_lnk the same cell delay as
    // the fab and sb gates beside them.

    llr_cg u_cg_top_lnk (
        .clk         (clk_root),
        .enable      (1'b1),
        .test_enable (scan_mode),
        .gated_clk   (clk_lnk_top)
    );

    llr_cg u_cg_regs_fab (
        .clk         (clk_root),
        .enable      (fab_enable),
        .test_enable (scan_mode),
        .gated_clk   (clk_fab_regs)
    );

    llr_cg u_cg_fab_out (
        .clk         (clk_root),
        .enable      (fab_enable),
        .test_enable (scan_mode),
        .gated_clk   (clk_fab_out)
    );

    llr_cg u_cg_sb_out (
        .clk         (clk_root),
        .enable      (sb_enable),
        .test_enable (scan_mode),
        .gated_clk   (clk_sb_out)
    );

    // ========================================================================
    // Port 0 gates
    // ========================================================================

    llr_cg u_cg_port0_lnk (
        .clk         (clk_root),
        .enable      (1'b1),
        .test_enable (scan_mode),
        .gated_clk   (clk_lnk_port[0])
    );

    llr_cg u_cg_port0_fab (
        .clk         (clk_root),
        .enable      (fab_enable),
        .test_enable (scan_mode),
        .gated_clk   (clk_fab_port[0])
    );

    llr_cg u_cg_port0_sb (
        .clk         (clk_root),
        .enable      (sb_enable),
        .test_enable (scan_mode),
        .gated_clk   (clk_sb_port[0])
    );

    llr_cg u_cg_bank0_lnk (
        .clk         (clk_root),
        .enable      (1'b1),
        .test_enable (scan_mode),
        .gated_clk   (clk_lnk_bank[0])
    );

    // ========================================================================
    // Port 1 gates
    // ========================================================================

    llr_cg u_cg_port1_lnk (
        .clk         (clk_root),
        .enable      (1'b1),
        .test_enable (scan_mode),
        .gated_clk   (clk_lnk_port[1])
    );

    llr_cg u_cg_port1_fab (
        .clk         (clk_root),
        .enable      (fab_enable),
        .test_enable (scan_mode),
        .gated_clk   (clk_fab_port[1])
    );

    llr_cg u_cg_port1_sb (
        .clk         (clk_root),
        .enable      (sb_enable),
        .test_enable (scan_mode),
        .gated_clk   (clk_sb_port[1])
    );

    llr_cg u_cg_bank1_lnk (
        .clk         (clk_root),
        .enable      (1'b1),
        .test_enable (scan_mode),
        .gated_clk   (clk_lnk_bank[1])
    );

    // ========================================================================
    // Port 2 gates
    // ========================================================================

    llr_cg u_cg_port2_lnk (
        .clk         (clk_root),
        .enable      (1'b1),
        .test_enable (scan_mode),
        .gated_clk   (clk_lnk_port[2])
    );

    llr_cg u_cg_port2_fab (
        .clk         (clk_root),
        .enable      (fab_enable),
        .test_enable (scan_mode),
        .gated_clk   (clk_fab_port[2])
    );

    llr_cg u_cg_port2_sb (
        .clk         (clk_root),
        .enable      (sb_enable),
        .test_enable (scan_mode),
        .gated_clk   (clk_sb_port[2])
    );

    llr_cg u_cg_bank2_lnk (
        .clk         (clk_root),
        .enable      (1'b1),
        .test_enable (scan_mode),
        .gated_clk   (clk_lnk_bank[2])
    );

    // ========================================================================
    // Port 3 gates
    // ========================================================================

    llr_cg u_cg_port3_lnk (
        .clk         (clk_root),
        .enable      (1'b1),
        .test_enable (scan_mode),
        .gated_clk   (clk_lnk_port[3])
    );

    llr_cg u_cg_port3_fab (
        .clk         (clk_root),
        .enable      (fab_enable),
        .test_enable (scan_mode),
        .gated_clk   (clk_fab_port[3])
    );

    llr_cg u_cg_port3_sb (
        .clk         (clk_root),
        .enable      (sb_enable),
        .test_enable (scan_mode),
        .gated_clk   (clk_sb_port[3])
    );

    llr_cg u_cg_bank3_lnk (
        .clk         (clk_root),
        .enable      (1'b1),
        .test_enable (scan_mode),
        .gated_clk   (clk_lnk_bank[3])
    );

    // ========================================================================
    // Port 4 gates
    // ========================================================================

    llr_cg u_cg_port4_lnk (
        .clk         (clk_root),
        .enable      (1'b1),
        .test_enable (scan_mode),
        .gated_clk   (clk_lnk_port[4])
    );

    llr_cg u_cg_port4_fab (
        .clk         (clk_root),
        .enable      (fab_enable),
        .test_enable (scan_mode),
        .gated_clk   (clk_fab_port[4])
    );

    llr_cg u_cg_port4_sb (
        .clk         (clk_root),
        .enable      (sb_enable),
        .test_enable (scan_mode),
        .gated_clk   (clk_sb_port[4])
    );

    llr_cg u_cg_bank4_lnk (
        .clk         (clk_root),
        .enable      (1'b1),
        .test_enable (scan_mode),
        .gated_clk   (clk_lnk_bank[4])
    );

    // ========================================================================
    // Port 5 gates
    // ========================================================================

    llr_cg u_cg_port5_lnk (
        .clk         (clk_root),
        .enable      (1'b1),
        .test_enable (scan_mode),
        .gated_clk   (clk_lnk_port[5])
    );

    llr_cg u_cg_port5_fab (
        .clk         (clk_root),
        .enable      (fab_enable),
        .test_enable (scan_mode),
        .gated_clk   (clk_fab_port[5])
    );

    llr_cg u_cg_port5_sb (
        .clk         (clk_root),
        .enable      (sb_enable),
        .test_enable (scan_mode),
        .gated_clk   (clk_sb_port[5])
    );

    llr_cg u_cg_bank5_lnk (
        .clk         (clk_root),
        .enable      (1'b1),
        .test_enable (scan_mode),
        .gated_clk   (clk_lnk_bank[5])
    );

    // ========================================================================
    // Port 6 gates
    // ========================================================================

    llr_cg u_cg_port6_lnk (
        .clk         (clk_root),
        .enable      (1'b1),
        .test_enable (scan_mode),
        .gated_clk   (clk_lnk_port[6])
    );

    llr_cg u_cg_port6_fab (
        .clk         (clk_root),
        .enable      (fab_enable),
        .test_enable (scan_mode),
        .gated_clk   (clk_fab_port[6])
    );

    llr_cg u_cg_port6_sb (
        .clk         (clk_root),
        .enable      (sb_enable),
        .test_enable (scan_mode),
        .gated_clk   (clk_sb_port[6])
    );

    llr_cg u_cg_bank6_lnk (
        .clk         (clk_root),
        .enable      (1'b1),
        .test_enable (scan_mode),
        .gated_clk   (clk_lnk_bank[6])
    );

    // ========================================================================
    // Port 7 gates
    // ========================================================================

    llr_cg u_cg_port7_lnk (
        .clk         (clk_root),
        .enable      (1'b1),
        .test_enable (scan_mode),
        .gated_clk   (clk_lnk_port[7])
    );

    llr_cg u_cg_port7_fab (
        .clk         (clk_root),
        .enable      (fab_enable),
        .test_enable (scan_mode),
        .gated_clk   (clk_fab_port[7])
    );

    llr_cg u_cg_port7_sb (
        .clk         (clk_root),
        .enable      (sb_enable),
        .test_enable (scan_mode),
        .gated_clk   (clk_sb_port[7])
    );

    llr_cg u_cg_bank7_lnk (
        .clk         (clk_root),
        .enable      (1'b1),
        .test_enable (scan_mode),
        .gated_clk   (clk_lnk_bank[7])
    );

endmodule
