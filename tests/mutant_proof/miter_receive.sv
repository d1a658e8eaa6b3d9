// ============================================================================
// miter_receive.sv : receive check and FIFO against a mutant copy
// ============================================================================

module mutant_miter (
    input  logic         rst_lnk_n,
    input  logic         rst_fab_n,
    input  logic         rst_sb_n,

    input  logic [127:0] phy_rx_data,
    input  logic         phy_rx_valid,
    input  logic         link_up,
    input  logic         link_init,
    input  logic         init_enter,
    input  logic         seq_reset,
    input  logic         ack_error,
    input  logic         cfg_clear_errors,
    input  logic         fab_rx_ready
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

    proof_clocks u_clocks (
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

    logic         ref_rx_armed;
    logic         ref_ack_request;
    logic         ref_nak_request;
    logic         ref_ack_valid;
    logic [7:0]   ref_ack_seq;
    logic [7:0]   ref_expected_seq;
    logic         ref_nak_hold;
    logic         ref_event_valid;
    logic         ref_event_ack;
    logic         ref_event_nak;
    logic [7:0]   ref_event_seq;
    logic [15:0]  ref_sts_crc_errors;
    logic [7:0]   ref_rxf_freed_count;
    logic [3:0]   ref_rxf_free_entries;
    logic [255:0] ref_fab_rx_data;
    logic         ref_fab_rx_valid;

    logic         mut_rx_armed;
    logic         mut_ack_request;
    logic         mut_nak_request;
    logic         mut_ack_valid;
    logic [7:0]   mut_ack_seq;
    logic [7:0]   mut_expected_seq;
    logic         mut_nak_hold;
    logic         mut_event_valid;
    logic         mut_event_ack;
    logic         mut_event_nak;
    logic [7:0]   mut_event_seq;
    logic [15:0]  mut_sts_crc_errors;
    logic [7:0]   mut_rxf_freed_count;
    logic [3:0]   mut_rxf_free_entries;
    logic [255:0] mut_fab_rx_data;
    logic         mut_fab_rx_valid;

    proof_receive_path u_ref (
        .clk_lnk          (clk_lnk),
        .clk_fab          (clk_fab),
        .rst_lnk_sync     (rst_lnk_sync),
        .rst_fab_sync     (rst_fab_sync),
        .rst_fab_async_n  (rst_fab_async_n),
        .scan_mode        (1'b0),
        .phy_rx_data      (phy_rx_data),
        .phy_rx_valid     (phy_rx_valid),
        .link_up          (link_up),
        .link_init        (link_init),
        .init_enter       (init_enter),
        .seq_reset        (seq_reset),
        .ack_error        (ack_error),
        .cfg_clear_errors (cfg_clear_errors),
        .fab_rx_ready     (fab_rx_ready),
        .rx_armed         (ref_rx_armed),
        .ack_request      (ref_ack_request),
        .nak_request      (ref_nak_request),
        .ack_valid        (ref_ack_valid),
        .ack_seq          (ref_ack_seq),
        .expected_seq     (ref_expected_seq),
        .nak_hold         (ref_nak_hold),
        .event_valid      (ref_event_valid),
        .event_ack        (ref_event_ack),
        .event_nak        (ref_event_nak),
        .event_seq        (ref_event_seq),
        .sts_crc_errors   (ref_sts_crc_errors),
        .rxf_freed_count  (ref_rxf_freed_count),
        .rxf_free_entries (ref_rxf_free_entries),
        .fab_rx_data      (ref_fab_rx_data),
        .fab_rx_valid     (ref_fab_rx_valid)
    );

    proof_receive_path_mut u_mut (
        .clk_lnk          (clk_lnk),
        .clk_fab          (clk_fab),
        .rst_lnk_sync     (rst_lnk_sync),
        .rst_fab_sync     (rst_fab_sync),
        .rst_fab_async_n  (rst_fab_async_n),
        .scan_mode        (1'b0),
        .phy_rx_data      (phy_rx_data),
        .phy_rx_valid     (phy_rx_valid),
        .link_up          (link_up),
        .link_init        (link_init),
        .init_enter       (init_enter),
        .seq_reset        (seq_reset),
        .ack_error        (ack_error),
        .cfg_clear_errors (cfg_clear_errors),
        .fab_rx_ready     (fab_rx_ready),
        .rx_armed         (mut_rx_armed),
        .ack_request      (mut_ack_request),
        .nak_request      (mut_nak_request),
        .ack_valid        (mut_ack_valid),
        .ack_seq          (mut_ack_seq),
        .expected_seq     (mut_expected_seq),
        .nak_hold         (mut_nak_hold),
        .event_valid      (mut_event_valid),
        .event_ack        (mut_event_ack),
        .event_nak        (mut_event_nak),
        .event_seq        (mut_event_seq),
        .sts_crc_errors   (mut_sts_crc_errors),
        .rxf_freed_count  (mut_rxf_freed_count),
        .rxf_free_entries (mut_rxf_free_entries),
        .fab_rx_data      (mut_fab_rx_data),
        .fab_rx_valid     (mut_fab_rx_valid)
    );

    // ========================================================================
    // Property
    // ========================================================================

    // fab_rx_data is compared only while fab_rx_valid is 1, because the
    // fabric may not use the data outputs while their valid is 0.
    always @* begin
        if (checking) begin
            outputs_equal : assert ({ref_rx_armed, ref_ack_request, ref_nak_request, ref_ack_valid, ref_ack_seq, ref_expected_seq, ref_nak_hold, ref_event_valid, ref_event_ack, ref_event_nak, ref_event_seq, ref_sts_crc_errors, ref_rxf_freed_count, ref_rxf_free_entries, ref_fab_rx_valid} == {mut_rx_armed, mut_ack_request, mut_nak_request, mut_ack_valid, mut_ack_seq, mut_expected_seq, mut_nak_hold, mut_event_valid, mut_event_ack, mut_event_nak, mut_event_seq, mut_sts_crc_errors, mut_rxf_freed_count, mut_rxf_free_entries, mut_fab_rx_valid});
            if (ref_fab_rx_valid) begin
                data_equal : assert (ref_fab_rx_data == mut_fab_rx_data);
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
