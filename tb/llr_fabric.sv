// ============================================================================
// llr_fabric.sv : fabric model, flit source and in-order sink
// ============================================================================

`timescale 1ns/1ps

// The model acts at falling edges of clk_fab: it samples the outputs that
// the design registered at the last rising edge and drives the inputs for
// the next one. A word moved at a rising edge when the valid driven before
// it and the ready sampled before it were both 1.

module llr_fabric #(
    parameter int PORT = 0
) (
    input  logic         clk_fab,
    input  logic         rst_fab_n,
    output logic [255:0] tx_data,
    output logic         tx_valid,
    input  logic         tx_ready,
    input  logic [255:0] rx_data,
    input  logic         rx_valid,
    output logic         rx_ready
);

    import llr_tb_pkg::*;
    import llr_scoreboard_pkg::*;

    // clk_lnk cycles from beat 0 of the flit ahead at phy_tx to the last
    // fabric edge at which fab_tx_ready may still read 0. The framer starts
    // the flit t_start = 2 cycles before beat 0, so ready is due back by
    // then, and one clk_fab period is left for the two sampling processes.
    localparam int READY_LAG = 2;

    // A drop is judged against the partner's hold reasons from this many
    // clk_lnk cycles before it to this many after it. Ready is registered
    // and beat 0 follows the framer's start by 2 cycles, so the reason
    // shows at the pins a few cycles either side of the sample.
    localparam int CAUSE_BEFORE = 8;
    localparam int CAUSE_AFTER  = 4;

    flit_t        tx_flit;
    bit           tx_have;
    int           tx_word;
    bit           tx_ready_seen;
    bit           tx_ready_dropped;
    int           ready_drops;
    int           flit_number;
    int           tx_number;
    int           ahead_number = -1;
    longint       drop_cycle;
    int           drop_word;
    bit           drop_pending;
    bit           drop_reported;

    flit_t        rx_flit;
    int           rx_word;
    bit           rx_valid_seen;
    logic [255:0] rx_data_seen;

    int           edges_since_release;
    bit           started;

    initial begin
        tx_valid = 0;
        tx_data  = '0;
        rx_ready = 0;
    end

    always @(posedge rst_fab_n) begin
        edges_since_release = 0;
    end

    // Nothing is judged before the power-up reset
    always @(negedge rst_fab_n) begin
        started = 1;
    end

    always @(posedge clk_fab) begin
        if (rst_fab_n) begin
            edges_since_release++;
        end
    end

    always @(negedge clk_fab) begin
        if (started) begin
            fabric_cycle();
        end
    end

    function automatic void ready_fail(string text);
        ready_drops++;
        if (ready_drops <= 2) begin
            fail(text);
        end else begin
            failures++;
        end
    endfunction

    // Within a flit fab_tx_ready may be 0 only while the DUT holds the
    // whole flit ahead, which it has not started at phy_tx, for one of the
    // reasons that the partner can see.
    function automatic void check_ready_hold();
        longint ahead_start;
        longint lag;
        if (tx_word != 0 && !tx_ready) begin
            ahead_start = fabric_start_cycle(PORT, ahead_number);
            lag         = ahead_start < 0 ? -1 : cycle - ahead_start;
            if (lag > status[PORT].ready_lag_max) begin
                status[PORT].ready_lag_max = int'(lag);
            end
            if (!tx_ready_dropped) begin
                status[PORT].ready_holds++;
                tx_ready_dropped = 1;
                drop_cycle       = cycle;
                drop_word        = tx_word - 1;
                drop_pending     = 1;
                if (ahead_number < 0) begin
                    ready_fail($sformatf("port %0d: fab_tx_ready dropped after word %0d of flit %0d with no whole flit ahead",
                                         PORT, tx_word - 1, tx_number));
                end
            end
            if (lag > READY_LAG && !drop_reported) begin
                ready_fail($sformatf("port %0d: fab_tx_ready still 0 after word %0d of flit %0d, %0d cycles after flit %0d began at phy_tx",
                                     PORT, tx_word - 1, tx_number, lag, ahead_number));
                drop_reported = 1;
            end
        end
        if (tx_ready) begin
            tx_ready_dropped = 0;
            drop_reported    = 0;
        end
        // Only a partner model can tell why a looped port held its flit
        if (drop_pending && cycle >= drop_cycle + CAUSE_AFTER) begin
            drop_pending = 0;
            if (status[PORT].hold_cause_cycle < drop_cycle - CAUSE_BEFORE && loop_peer[PORT] < 0) begin
                ready_fail($sformatf("port %0d: fab_tx_ready dropped after word %0d at cycle %0d with the link UP, credit left, phy_tx idle and no Nak",
                                     PORT, drop_word, drop_cycle));
            end
        end
    endfunction

    function automatic void fabric_cycle();
        if (!rst_fab_n) begin
            if (verbose && tx_have) begin
                info($sformatf("port %0d: fabric flit %0d dropped by rst_fab_n after %0d words", PORT,
                               flit_number - 1, tx_word));
            end
            tx_have          = 0;
            tx_word          = 0;
            tx_valid         = 0;
            tx_ready_seen    = 0;
            tx_ready_dropped = 0;
            ahead_number     = -1;
            drop_pending     = 0;
            rx_word          = 0;
            rx_ready         = 0;
            rx_valid_seen    = 0;
            status[PORT].fab_word     = 0;
            status[PORT].fab_offering = 0;
        end else begin

            // Outputs stay quiet for four edges after the release
            if (edges_since_release + 1 <= 4 && !control[PORT].fab_check_disabled) begin
                check(!tx_ready, $sformatf("port %0d: fab_tx_ready at edge %0d after rst_fab_n",
                                           PORT, edges_since_release + 1));
                check(!rx_valid, $sformatf("port %0d: fab_rx_valid at edge %0d after rst_fab_n",
                                           PORT, edges_since_release + 1));
            end

            // Transmit: the word that moved
            if (tx_valid && tx_ready_seen) begin
                tx_word++;
                if (tx_word == 8) begin
                    ahead_number = tx_number;
                    if (loop_peer[PORT] >= 0) begin
                        expect_at_fabric(loop_peer[PORT], tx_flit, 0);
                    end else begin
                        expect_at_partner(PORT, tx_flit, 0);
                    end
                    status[PORT].fab_sent++;
                    status[PORT].fab_sent_cycle = cycle;
                    tx_word = 0;
                    tx_have = 0;
                end
            end
            check_ready_hold();
            tx_ready_seen = tx_ready;

            // Transmit: the next offer
            if (!tx_have && control[PORT].fab_traffic && control[PORT].fab_limit != 0
                    && cycle >= control[PORT].fab_start_cycle) begin
                tx_flit = random_flit();
                tx_flit[8 * 4 +: 8]  = 8'h80 | 8'(PORT);
                tx_flit[8 * 5 +: 32] = flit_number;
                tx_number = flit_number;
                flit_number++;
                tx_have = 1;
                if (control[PORT].fab_limit > 0) begin
                    control[PORT].fab_limit--;
                end
            end
            tx_valid = tx_have;
            if (tx_have && control[PORT].fab_gap_percent > 0 && $urandom_range(99) < control[PORT].fab_gap_percent) begin
                tx_valid = 0;
            end
            tx_data = tx_valid ? tx_flit[256 * tx_word +: 256] : {8{$urandom}};
            status[PORT].fab_word     = tx_word;
            status[PORT].fab_offering = tx_valid;

            // Receive: the word that moved, or the one that must be held
            if (rx_valid_seen && rx_ready) begin
                rx_flit[256 * rx_word +: 256] = rx_data_seen;
                rx_word++;
                if (rx_word == 8) begin
                    rx_word = 0;
                    check(!is_reset_dropped(PORT, int'(rx_flit[8 * 5 +: 32])),
                          $sformatf("port %0d: partner flit %0d reached the fabric, but it arrived while the FIFO was in reset",
                                    PORT, rx_flit[8 * 5 +: 32]));
                    status[PORT].fab_received++;
                    status[PORT].fab_received_cycle = cycle;
                    delivered_at_fabric(PORT, rx_flit);
                end
            end else if (rx_valid_seen) begin
                check(rx_valid && rx_data == rx_data_seen,
                      $sformatf("port %0d: fab_rx word %0d withdrawn or changed before it moved", PORT, rx_word));
            end
            if (rx_word != 0 && !rx_valid) begin
                fail($sformatf("port %0d: fab_rx_valid dropped after word %0d of a flit", PORT, rx_word - 1));
            end
            rx_valid_seen = rx_valid;
            rx_data_seen  = rx_data;
            rx_ready      = control[PORT].fab_ready_percent >= 100
                            || $urandom_range(99) < control[PORT].fab_ready_percent;
        end
    endfunction

endmodule
