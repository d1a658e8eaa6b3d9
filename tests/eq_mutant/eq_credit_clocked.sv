// ============================================================================
// eq_credit_clocked.sv : credit unit fed by the top's clock generator
// ============================================================================

module eq_credit_clocked (
    input  logic         clk_lnk,
    input  logic         rst_lnk_n,
    input  logic         rst_sb_n,
    input  logic         scan_mode,

    input  logic [31:0]  sb_rx_msg,
    input  logic         sb_rx_valid,
    output logic [31:0]  sb_tx_msg,
    output logic         sb_tx_valid,

    input  logic         cfg_enable,
    output logic         cfg_enable_lnk,

    input  logic         rx_armed,
    input  logic         tx_idle,
    input  logic [7:0]   rx_expected,
    input  logic [7:0]   rxf_freed_count,
    input  logic [3:0]   rxf_free_entries,
    input  logic         new_flit_start,
    input  logic [7:0]   unacked,
    input  logic         retry_exceeded,

    output logic         link_up,
    output logic         link_init,
    output logic         init_enter,
    output logic         seq_reset,
    output logic         resync,
    output logic [7:0]   resync_seq,
    output logic         port_error,
    output logic         credit_fresh,
    output logic         credit_ok
);

    // ========================================================================
    // Clocks and the top's lnk reset
    // ========================================================================

    logic       clk_lnk_top;
    logic       clk_fab_regs;
    logic [7:0] clk_lnk_port;
    logic [7:0] clk_fab_port;
    logic [7:0] clk_sb_port;
    logic [7:0] clk_lnk_bank;
    logic       clk_fab_out;
    logic       clk_sb_out;
    logic       top_rst_async_n;
    logic       top_rst_sync_n;

    llr_clk_gen u_clk_gen (
        .clk_lnk      (clk_lnk),
        .clk_scan     (1'b0),
        .scan_mode    (scan_mode),
        .rst_lnk_sync (!top_rst_sync_n),
        .clk_lnk_top  (clk_lnk_top),
        .clk_fab_regs (clk_fab_regs),
        .clk_lnk_port (clk_lnk_port),
        .clk_fab_port (clk_fab_port),
        .clk_sb_port  (clk_sb_port),
        .clk_lnk_bank (clk_lnk_bank),
        .clk_fab_out  (clk_fab_out),
        .clk_sb_out   (clk_sb_out)
    );

    llr_rst_sync u_top_rst_async (
        .clk       (clk_lnk_top),
        .rst_in_n  (rst_lnk_n),
        .rst_out_n (top_rst_async_n)
    );

    llr_sync u_top_rst_sync (
        .clk (clk_lnk_top),
        .d   (top_rst_async_n),
        .q   (top_rst_sync_n)
    );

    // ========================================================================
    // Partition resets, as in llr_port
    // ========================================================================

    logic rst_lnk_async_n;
    logic rst_sb_async_n;
    logic rst_lnk_sync;
    logic rst_sb_sync;

    llr_rst_sync u_rst_lnk_async (
        .clk       (clk_lnk_port[0]),
        .rst_in_n  (rst_lnk_n),
        .rst_out_n (rst_lnk_async_n)
    );

    llr_sync u_rst_lnk_sync (
        .clk (clk_lnk_port[0]),
        .d   (!rst_lnk_async_n),
        .q   (rst_lnk_sync)
    );

    llr_rst_sync u_rst_sb_async (
        .clk       (clk_sb_port[0]),
        .rst_in_n  (rst_sb_n),
        .rst_out_n (rst_sb_async_n)
    );

    llr_sync u_rst_sb_sync (
        .clk (clk_sb_port[0]),
        .d   (!rst_sb_async_n),
        .q   (rst_sb_sync)
    );

    // ========================================================================
    // Credit unit
    // ========================================================================

    llr_credit u_credit (
        .clk_lnk          (clk_lnk_port[0]),
        .clk_sb           (clk_sb_port[0]),
        .rst_lnk_sync     (rst_lnk_sync),
        .rst_sb_sync      (rst_sb_sync),
        .sb_rx_msg        (sb_rx_msg),
        .sb_rx_valid      (sb_rx_valid),
        .sb_tx_msg        (sb_tx_msg),
        .sb_tx_valid      (sb_tx_valid),
        .cfg_enable       (cfg_enable),
        .cfg_enable_lnk   (cfg_enable_lnk),
        .rx_armed         (rx_armed),
        .tx_idle          (tx_idle),
        .rx_expected      (rx_expected),
        .rxf_freed_count  (rxf_freed_count),
        .rxf_free_entries (rxf_free_entries),
        .new_flit_start   (new_flit_start),
        .unacked          (unacked),
        .retry_exceeded   (retry_exceeded),
        .link_up          (link_up),
        .link_init        (link_init),
        .init_enter       (init_enter),
        .seq_reset        (seq_reset),
        .resync           (resync),
        .resync_seq       (resync_seq),
        .port_error       (port_error),
        .credit_fresh     (credit_fresh),
        .credit_ok        (credit_ok)
    );

endmodule
