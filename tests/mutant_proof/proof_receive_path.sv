// ============================================================================
// proof_receive_path.sv : receive check and FIFO, one data bit per beat
// ============================================================================

module proof_receive_path (
    input  logic         clk_lnk,
    input  logic         clk_fab,
    input  logic         rst_lnk_sync,
    input  logic         rst_fab_sync,
    input  logic         rst_fab_async_n,
    input  logic         scan_mode,

    input  logic [127:0] phy_rx_data,
    input  logic         phy_rx_valid,
    input  logic         link_up,
    input  logic         link_init,
    input  logic         init_enter,
    input  logic         seq_reset,
    output logic         rx_armed,

    output logic         ack_request,
    output logic         nak_request,
    output logic         ack_valid,
    output logic [7:0]   ack_seq,
    output logic [7:0]   expected_seq,
    output logic         nak_hold,
    output logic         event_valid,
    output logic         event_ack,
    output logic         event_nak,
    output logic [7:0]   event_seq,
    input  logic         ack_error,
    input  logic         cfg_clear_errors,
    output logic [15:0]  sts_crc_errors,

    output logic [7:0]   rxf_freed_count,
    output logic [3:0]   rxf_free_entries,
    output logic [255:0] fab_rx_data,
    output logic         fab_rx_valid,
    input  logic         fab_rx_ready
);

    logic         rxf_wr_en;
    logic [3:0]   rxf_wr_beat;
    logic [127:0] rxf_wr_data;
    logic         rxf_commit;
    logic         rxf_drop;
    logic         rxf_discarded;
    logic         rxf_space;
    logic         rxf_fab_in_reset;

    llr_rx_check u_rx_check (
        .clk_lnk          (clk_lnk),
        .rst_lnk_sync     (rst_lnk_sync),
        .phy_rx_data      (phy_rx_data),
        .phy_rx_valid     (phy_rx_valid),
        .link_up          (link_up),
        .link_init        (link_init),
        .init_enter       (init_enter),
        .seq_reset        (seq_reset),
        .rx_armed         (rx_armed),
        .rxf_wr_en        (rxf_wr_en),
        .rxf_wr_beat      (rxf_wr_beat),
        .rxf_wr_data      (rxf_wr_data),
        .rxf_commit       (rxf_commit),
        .rxf_drop         (rxf_drop),
        .rxf_discarded    (rxf_discarded),
        .rxf_space        (rxf_space),
        .rxf_fab_in_reset (rxf_fab_in_reset),
        .ack_request      (ack_request),
        .nak_request      (nak_request),
        .ack_valid        (ack_valid),
        .ack_seq          (ack_seq),
        .expected_seq     (expected_seq),
        .nak_hold         (nak_hold),
        .event_valid      (event_valid),
        .event_ack        (event_ack),
        .event_nak        (event_nak),
        .event_seq        (event_seq),
        .ack_error        (ack_error),
        .cfg_clear_errors (cfg_clear_errors),
        .sts_crc_errors   (sts_crc_errors)
    );

    // Only bit 0 of each beat enters the FIFO. Every bit of its data path is
    // the same slice of storage and one-hot select, and no control reads it,
    // so an output difference in any bit shows in bit 0 or 128 as well.
    logic [127:0] rxf_wr_slice;

    assign rxf_wr_slice = {127'd0, rxf_wr_data[0]};

    llr_rx_fifo #(
        .RX_FIFO_FLITS (4)
    ) u_rx_fifo (
        .clk_lnk          (clk_lnk),
        .clk_fab          (clk_fab),
        .scan_mode        (scan_mode),
        .rst_fab_sync     (rst_fab_sync),
        .rst_fab_async_n  (rst_fab_async_n),
        .rst_lnk_sync     (rst_lnk_sync),
        .rxf_wr_en        (rxf_wr_en),
        .rxf_wr_beat      (rxf_wr_beat),
        .rxf_wr_data      (rxf_wr_slice),
        .rxf_commit       (rxf_commit),
        .rxf_drop         (rxf_drop),
        .rxf_discarded    (rxf_discarded),
        .rxf_space        (rxf_space),
        .rxf_fab_in_reset (rxf_fab_in_reset),
        .rxf_freed_count  (rxf_freed_count),
        .rxf_free_entries (rxf_free_entries),
        .fab_rx_data      (fab_rx_data),
        .fab_rx_valid     (fab_rx_valid),
        .fab_rx_ready     (fab_rx_ready)
    );

endmodule
