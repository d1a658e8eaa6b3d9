// ============================================================================
// llr_port.sv : one link-layer retry port partition
// ============================================================================

module llr_port #(
    parameter int RX_FIFO_FLITS = 4
) (
    input  logic         clk_lnk,
    input  logic         clk_fab,
    input  logic         clk_sb,
    input  logic         rst_lnk_n,
    input  logic         rst_fab_n,
    input  logic         rst_sb_n,

    input  logic         scan_mode,
    input  logic         scan_en,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out,

    output logic [127:0] phy_tx_data,
    output logic         phy_tx_valid,
    input  logic [127:0] phy_rx_data,
    input  logic         phy_rx_valid,

    output logic [31:0]  sb_tx_msg,
    output logic         sb_tx_valid,
    input  logic [31:0]  sb_rx_msg,
    input  logic         sb_rx_valid,

    input  logic [255:0] fab_tx_data,
    input  logic         fab_tx_valid,
    output logic         fab_tx_ready,
    output logic [255:0] fab_rx_data,
    output logic         fab_rx_valid,
    input  logic         fab_rx_ready,

    output logic         bk_wr_en,
    output logic [8:0]   bk_wr_addr,
    output logic [127:0] bk_wr_data,
    output logic         bk_rd_en,
    output logic [8:0]   bk_rd_addr,
    input  logic [127:0] bk_rd_data,

    input  logic         cfg_enable,
    input  logic [3:0]   cfg_retry_limit,
    input  logic [15:0]  cfg_replay_timeout,
    input  logic         cfg_clear_errors,
    input  logic         cfg_clear_replays,

    output logic         sts_link_up,
    output logic         sts_error,
    output logic         sts_replaying,
    output logic [15:0]  sts_crc_errors,
    output logic [15:0]  sts_replays
);

    // ========================================================================
    // Reset synchronizers
    // ========================================================================

    // The asynchronous stage only forces the valid and ready outputs of its
    // domain low. The logic takes the plain two-flop copy behind it.
    logic rst_lnk_async_n;
    logic rst_fab_async_n;
    logic rst_sb_async_n;
    logic rst_lnk_sync;
    logic rst_fab_sync;
    logic rst_sb_sync;

    llr_rst_sync u_rst_lnk_async (
        .clk       (clk_lnk),
        .rst_in_n  (rst_lnk_n),
        .rst_out_n (rst_lnk_async_n)
    );

    llr_sync u_rst_lnk_sync (
        .clk (clk_lnk),
        .d   (!rst_lnk_async_n),
        .q   (rst_lnk_sync)
    );

    llr_rst_sync u_rst_fab_async (
        .clk       (clk_fab),
        .rst_in_n  (rst_fab_n),
        .rst_out_n (rst_fab_async_n)
    );

    llr_sync u_rst_fab_sync (
        .clk (clk_fab),
        .d   (!rst_fab_async_n),
        .q   (rst_fab_sync)
    );

    llr_rst_sync u_rst_sb_async (
        .clk       (clk_sb),
        .rst_in_n  (rst_sb_n),
        .rst_out_n (rst_sb_async_n)
    );

    llr_sync u_rst_sb_sync (
        .clk (clk_sb),
        .d   (!rst_sb_async_n),
        .q   (rst_sb_sync)
    );

    // ========================================================================
    // Scan
    // ========================================================================

    // Chains are stitched in the layout
    logic unused_scan;

    assign scan_out    = 4'd0;
    assign unused_scan = ^{scan_in, scan_en};

    // ========================================================================
    // Unit connections
    // ========================================================================

    // Ingress and framer
    logic         ing_valid;
    logic [127:0] ing_beat;
    logic [3:0]   fr_beat;
    logic         fr_take;

    // Framer, retry control and egress
    logic [127:0] frame_data;
    logic         frame_valid;
    logic         frame_new;
    logic [8:0]   frame_addr;
    logic         tx_idle;
    logic         new_flit_start;
    logic         replay_grant;
    logic [7:0]   next_seq;
    logic [7:0]   unacked;
    logic         unacked_full;
    logic         replay_pending;
    logic         replay_rewind;
    logic         replay_bank;
    logic         replay_tag_valid;
    logic [3:0]   replay_tag_beat;
    logic         replay_header_sent;
    logic         header_nak;
    logic         ack_error;
    logic         retry_exceeded;

    // Receive check and FIFO
    logic         rxf_wr_en;
    logic [3:0]   rxf_wr_beat;
    logic [127:0] rxf_wr_data;
    logic         rxf_commit;
    logic         rxf_drop;
    logic         rxf_discarded;
    logic         rxf_space;
    logic         rxf_fab_in_reset;
    logic [7:0]   rxf_freed_count;
    logic [3:0]   rxf_free_entries;

    // Receive check to transmit side
    logic         ack_request;
    logic         nak_request;
    logic         ack_valid;
    logic [7:0]   ack_seq;
    logic [7:0]   expected_seq;
    logic         nak_hold;
    logic         nak_verdict_due;
    logic         event_valid;
    logic         event_ack;
    logic         event_nak;
    logic [7:0]   event_seq;

    // Link state
    logic         link_up;
    logic         link_init;
    logic         init_enter;
    logic         seq_reset;
    logic         resync;
    logic [7:0]   resync_seq;
    logic         port_error;
    logic         credit_fresh;
    logic         credit_ok;
    logic         cfg_enable_lnk;
    logic         rx_armed;

    // Output registers ahead of the reset gating
    logic         phy_tx_valid_reg;
    logic         bk_wr_en_reg;
    logic         bk_rd_en_reg;
    logic         sb_tx_valid_reg;

    // ========================================================================
    // Transmit path
    // ========================================================================

    // No flit starts in the cycle of a sequence restart, because its header
    // would still carry the Ack state and sequence number of the old
    // numbering.
    logic tx_link_up;

    assign tx_link_up = link_up && !seq_reset;

    llr_tx_ingress u_tx_ingress (
        .clk_fab         (clk_fab),
        .clk_lnk         (clk_lnk),
        .rst_fab_sync    (rst_fab_sync),
        .rst_fab_async_n (rst_fab_async_n),
        .rst_lnk_sync    (rst_lnk_sync),
        .scan_mode       (scan_mode),
        .cfg_enable      (cfg_enable),
        .fab_tx_data     (fab_tx_data),
        .fab_tx_valid    (fab_tx_valid),
        .fab_tx_ready    (fab_tx_ready),
        .ing_valid       (ing_valid),
        .ing_beat        (ing_beat),
        .fr_beat         (fr_beat),
        .fr_take         (fr_take)
    );

    llr_tx_framer u_tx_framer (
        .clk_lnk            (clk_lnk),
        .rst_lnk_sync       (rst_lnk_sync),
        .link_up            (tx_link_up),
        .port_error         (port_error),
        .credit_fresh       (credit_fresh),
        .credit_ok          (credit_ok),
        .seq_reset          (seq_reset),
        .next_seq           (next_seq),
        .unacked_full       (unacked_full),
        .replay_pending     (replay_pending),
        .replay_rewind      (replay_rewind),
        .nak_verdict_due    (nak_verdict_due),
        .replay_bank        (replay_bank),
        .replay_grant       (replay_grant),
        .new_flit_start     (new_flit_start),
        .nak_hold           (nak_hold),
        .ack_request        (ack_request),
        .nak_request        (nak_request),
        .ack_valid          (ack_valid),
        .ack_seq            (ack_seq),
        .replay_header_sent (replay_header_sent),
        .header_nak         (header_nak),
        .ing_valid          (ing_valid),
        .ing_beat           (ing_beat),
        .fr_beat            (fr_beat),
        .fr_take            (fr_take),
        .frame_data         (frame_data),
        .frame_valid        (frame_valid),
        .frame_new          (frame_new),
        .frame_addr         (frame_addr),
        .tx_idle            (tx_idle)
    );

    llr_retry_ctrl u_retry_ctrl (
        .clk_lnk            (clk_lnk),
        .rst_lnk_sync       (rst_lnk_sync),
        .cfg_retry_limit    (cfg_retry_limit),
        .cfg_replay_timeout (cfg_replay_timeout),
        .cfg_clear_replays  (cfg_clear_replays),
        .fab_in_reset       (rxf_fab_in_reset),
        .link_up            (link_up),
        .credit_fresh       (credit_fresh),
        .port_error         (port_error),
        .seq_reset          (seq_reset),
        .resync             (resync),
        .resync_seq         (resync_seq),
        .event_valid        (event_valid),
        .event_ack          (event_ack),
        .event_nak          (event_nak),
        .event_seq          (event_seq),
        .new_flit_start     (new_flit_start),
        .replay_grant       (replay_grant),
        .next_seq           (next_seq),
        .unacked            (unacked),
        .unacked_full       (unacked_full),
        .replay_pending     (replay_pending),
        .replay_rewind      (replay_rewind),
        .replay_bank        (replay_bank),
        .bk_rd_en           (bk_rd_en_reg),
        .bk_rd_addr         (bk_rd_addr),
        .replay_tag_valid   (replay_tag_valid),
        .replay_tag_beat    (replay_tag_beat),
        .ack_error          (ack_error),
        .retry_exceeded     (retry_exceeded),
        .sts_replaying      (sts_replaying),
        .sts_replays        (sts_replays)
    );

    llr_tx_egress u_tx_egress (
        .clk_lnk            (clk_lnk),
        .rst_lnk_sync       (rst_lnk_sync),
        .frame_data         (frame_data),
        .frame_valid        (frame_valid),
        .frame_new          (frame_new),
        .frame_addr         (frame_addr),
        .replay_tag_valid   (replay_tag_valid),
        .replay_tag_beat    (replay_tag_beat),
        .bk_rd_data         (bk_rd_data),
        .header_nak         (header_nak),
        .header_ack         (ack_valid),
        .header_ack_seq     (ack_seq),
        .replay_header_sent (replay_header_sent),
        .phy_tx_data        (phy_tx_data),
        .phy_tx_valid       (phy_tx_valid_reg),
        .bk_wr_en           (bk_wr_en_reg),
        .bk_wr_addr         (bk_wr_addr),
        .bk_wr_data         (bk_wr_data)
    );

    // ========================================================================
    // Receive path
    // ========================================================================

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
        .nak_verdict_due  (nak_verdict_due),
        .event_valid      (event_valid),
        .event_ack        (event_ack),
        .event_nak        (event_nak),
        .event_seq        (event_seq),
        .ack_error        (ack_error),
        .cfg_clear_errors (cfg_clear_errors),
        .sts_crc_errors   (sts_crc_errors)
    );

    llr_rx_fifo #(
        .RX_FIFO_FLITS (RX_FIFO_FLITS)
    ) u_rx_fifo (
        .clk_lnk          (clk_lnk),
        .clk_fab          (clk_fab),
        .scan_mode        (scan_mode),
        .rst_fab_sync     (rst_fab_sync),
        .rst_fab_async_n  (rst_fab_async_n),
        .rst_lnk_sync     (rst_lnk_sync),
        .rxf_wr_en        (rxf_wr_en),
        .rxf_wr_beat      (rxf_wr_beat),
        .rxf_wr_data      (rxf_wr_data),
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

    // ========================================================================
    // Credits and link initialization
    // ========================================================================

    llr_credit u_credit (
        .clk_lnk          (clk_lnk),
        .clk_sb           (clk_sb),
        .rst_lnk_sync     (rst_lnk_sync),
        .rst_sb_sync      (rst_sb_sync),
        .sb_rx_msg        (sb_rx_msg),
        .sb_rx_valid      (sb_rx_valid),
        .sb_tx_msg        (sb_tx_msg),
        .sb_tx_valid      (sb_tx_valid_reg),
        .cfg_enable       (cfg_enable),
        .cfg_enable_lnk   (cfg_enable_lnk),
        .rx_armed         (rx_armed),
        .tx_idle          (tx_idle),
        .rx_expected      (expected_seq),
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

    assign sts_link_up = link_up;
    assign sts_error   = port_error;

    // ========================================================================
    // Reset gating of valid outputs
    // ========================================================================

    assign phy_tx_valid = phy_tx_valid_reg && rst_lnk_async_n;
    assign bk_wr_en     = bk_wr_en_reg && rst_lnk_async_n;
    assign bk_rd_en     = bk_rd_en_reg && rst_lnk_async_n;
    assign sb_tx_valid  = sb_tx_valid_reg && rst_sb_async_n;

    // ========================================================================
    // Assertions
    // ========================================================================

`ifndef SYNTHESIS

    // The checks start once reset has acted, since a random start state
    // before it is no fault
    logic lnk_checks_armed = 1'b0;

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync) begin
            lnk_checks_armed <= 1'b1;
        end
    end

    always_ff @(posedge clk_lnk) begin
        if (lnk_checks_armed && !rst_lnk_sync) begin
            assert (!(bk_wr_en_reg && bk_rd_en_reg && (bk_wr_addr[4] == bk_rd_addr[4])));
        end
    end

`endif

endmodule
