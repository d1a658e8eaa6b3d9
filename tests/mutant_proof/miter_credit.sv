// ============================================================================
// miter_credit.sv : credit unit against a mutant copy
// ============================================================================

module mutant_miter (
    input  logic        rst_lnk_n,
    input  logic        rst_fab_n,
    input  logic        rst_sb_n,

    input  logic [31:0] sb_rx_msg,
    input  logic        sb_rx_valid,
    input  logic        cfg_enable,
    input  logic        rx_armed,
    input  logic        tx_idle,
    input  logic [7:0]  rx_expected,
    input  logic [7:0]  rxf_freed_count,
    input  logic [3:0]  rxf_free_entries,
    input  logic        new_flit_start,
    input  logic [7:0]  unacked,
    input  logic        retry_exceeded
);

    logic clk_lnk;
    logic clk_fab;
    logic clk_sb;
    logic rst_lnk_sync;
    logic rst_lnk_async_n;
    logic rst_fab_sync;
    logic rst_fab_async_n;
    logic rst_sb_sync;
    logic rst_sb_async_n;
    logic checking;

    proof_clocks #(
        .FAB_USED (1'b0),
        .SB_USED  (1'b1)
    ) u_clocks (
        .rst_lnk_n       (rst_lnk_n),
        .rst_fab_n       (rst_fab_n),
        .rst_sb_n        (rst_sb_n),
        .clk_lnk         (clk_lnk),
        .clk_fab         (clk_fab),
        .clk_sb          (clk_sb),
        .rst_lnk_sync    (rst_lnk_sync),
        .rst_lnk_async_n (rst_lnk_async_n),
        .rst_fab_sync    (rst_fab_sync),
        .rst_fab_async_n (rst_fab_async_n),
        .rst_sb_sync     (rst_sb_sync),
        .rst_sb_async_n  (rst_sb_async_n),
        .checking        (checking)
    );

    // ========================================================================
    // Both copies
    // ========================================================================

    logic [31:0] ref_sb_tx_msg;
    logic        ref_sb_tx_valid;
    logic        ref_cfg_enable_lnk;
    logic        ref_link_up;
    logic        ref_link_init;
    logic        ref_init_enter;
    logic        ref_seq_reset;
    logic        ref_resync;
    logic [7:0]  ref_resync_seq;
    logic        ref_port_error;
    logic        ref_credit_fresh;
    logic        ref_credit_ok;

    logic [31:0] mut_sb_tx_msg;
    logic        mut_sb_tx_valid;
    logic        mut_cfg_enable_lnk;
    logic        mut_link_up;
    logic        mut_link_init;
    logic        mut_init_enter;
    logic        mut_seq_reset;
    logic        mut_resync;
    logic [7:0]  mut_resync_seq;
    logic        mut_port_error;
    logic        mut_credit_fresh;
    logic        mut_credit_ok;

    llr_credit u_ref (
        .clk_lnk          (clk_lnk),
        .clk_sb           (clk_sb),
        .rst_lnk_sync     (rst_lnk_sync),
        .rst_sb_sync      (rst_sb_sync),
        .sb_rx_msg        (sb_rx_msg),
        .sb_rx_valid      (sb_rx_valid),
        .cfg_enable       (cfg_enable),
        .rx_armed         (rx_armed),
        .tx_idle          (tx_idle),
        .rx_expected      (rx_expected),
        .rxf_freed_count  (rxf_freed_count),
        .rxf_free_entries (rxf_free_entries),
        .new_flit_start   (new_flit_start),
        .unacked          (unacked),
        .retry_exceeded   (retry_exceeded),
        .sb_tx_msg        (ref_sb_tx_msg),
        .sb_tx_valid      (ref_sb_tx_valid),
        .cfg_enable_lnk   (ref_cfg_enable_lnk),
        .link_up          (ref_link_up),
        .link_init        (ref_link_init),
        .init_enter       (ref_init_enter),
        .seq_reset        (ref_seq_reset),
        .resync           (ref_resync),
        .resync_seq       (ref_resync_seq),
        .port_error       (ref_port_error),
        .credit_fresh     (ref_credit_fresh),
        .credit_ok        (ref_credit_ok)
    );

    llr_credit_mut u_mut (
        .clk_lnk          (clk_lnk),
        .clk_sb           (clk_sb),
        .rst_lnk_sync     (rst_lnk_sync),
        .rst_sb_sync      (rst_sb_sync),
        .sb_rx_msg        (sb_rx_msg),
        .sb_rx_valid      (sb_rx_valid),
        .cfg_enable       (cfg_enable),
        .rx_armed         (rx_armed),
        .tx_idle          (tx_idle),
        .rx_expected      (rx_expected),
        .rxf_freed_count  (rxf_freed_count),
        .rxf_free_entries (rxf_free_entries),
        .new_flit_start   (new_flit_start),
        .unacked          (unacked),
        .retry_exceeded   (retry_exceeded),
        .sb_tx_msg        (mut_sb_tx_msg),
        .sb_tx_valid      (mut_sb_tx_valid),
        .cfg_enable_lnk   (mut_cfg_enable_lnk),
        .link_up          (mut_link_up),
        .link_init        (mut_link_init),
        .init_enter       (mut_init_enter),
        .seq_reset        (mut_seq_reset),
        .resync           (mut_resync),
        .resync_seq       (mut_resync_seq),
        .port_error       (mut_port_error),
        .credit_fresh     (mut_credit_fresh),
        .credit_ok        (mut_credit_ok)
    );

    // ========================================================================
    // Property
    // ========================================================================

    // The retry controller registers resync_seq at every clk_lnk edge and
    // uses the copy only in the cycle of resync, so resync_seq is compared
    // as taken at the edge that raises resync.
    logic [7:0] ref_resync_taken;
    logic [7:0] mut_resync_taken;

    always_ff @(posedge clk_lnk) begin
        ref_resync_taken <= ref_resync_seq;
        mut_resync_taken <= mut_resync_seq;
    end

    always @* begin
        if (checking) begin
            outputs_equal : assert ({ref_sb_tx_msg, ref_sb_tx_valid, ref_cfg_enable_lnk, ref_link_up, ref_link_init, ref_init_enter, ref_seq_reset, ref_resync, ref_port_error, ref_credit_fresh, ref_credit_ok} == {mut_sb_tx_msg, mut_sb_tx_valid, mut_cfg_enable_lnk, mut_link_up, mut_link_init, mut_init_enter, mut_seq_reset, mut_resync, mut_port_error, mut_credit_fresh, mut_credit_ok});
            if (ref_resync) begin
                resync_seq_equal : assert (ref_resync_taken == mut_resync_taken);
            end
        end
    end

    // ========================================================================
    // Strengthening for k-induction
    // ========================================================================

`ifdef MUTANT_STRENGTH
    mutant_strength u_strength ();
`endif

endmodule
