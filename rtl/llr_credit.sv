// ============================================================================
// llr_credit.sv : sideband messages, credits and link initialization
// ============================================================================

module llr_credit
    import llr_pkg::*;
(
    input  logic         clk_lnk,
    input  logic         clk_sb,
    input  logic         rst_lnk_sync,
    input  logic         rst_sb_sync,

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
    // Sideband receive register (clk_sb)
    // ========================================================================

    localparam logic [4:0] LISTEN_WAIT = 5'd24;

    logic [31:0] rx_message;
    logic        rx_toggle;
    logic [4:0]  listen_wait;

    // Messages are dropped for 24 clk_sb cycles after rst_sb_n. Until then
    // they may answer INITs from before the reset, whose phase the
    // restarted phase counter repeats.
    always_ff @(posedge clk_sb) begin
        if (rst_sb_sync) begin
            listen_wait <= LISTEN_WAIT;
        end else if (listen_wait != 5'd0) begin
            listen_wait <= listen_wait - 5'd1;
        end
    end

    always_ff @(posedge clk_sb) begin
        if (rst_sb_sync) begin
            rx_toggle <= 1'b0;
        end else if (sb_rx_valid && (listen_wait == 5'd0)) begin
            rx_toggle <= !rx_toggle;
        end
    end

    // The check and the type are decoded ahead of the register, where the
    // sideband input leaves most of the clk_sb period, so that clk_lnk
    // starts its decode from flops.
    logic rx_credit;
    logic rx_init;

    always_ff @(posedge clk_sb) begin
        if (sb_rx_valid) begin
            rx_message <= sb_rx_msg;
            rx_credit  <= (crc8_message(sb_rx_msg[31:8]) == sb_rx_msg[7:0]) && (sb_rx_msg[SB_TYPE_LSB +: 3] == SB_CREDIT);
            rx_init    <= (crc8_message(sb_rx_msg[31:8]) == sb_rx_msg[7:0]) && (sb_rx_msg[SB_TYPE_LSB +: 3] == SB_INIT);
        end
    end

    // ========================================================================
    // Message decode (clk_lnk)
    // ========================================================================

    // Each received message flips rx_toggle, which clk_lnk sees once. The
    // copies have no reset, so that a reset of either side alone makes no
    // false message. sb_in_reset masks the cycles in which the toggle itself
    // is being reset.
    logic rx_toggle_seen;
    logic sb_in_reset;

    always_ff @(posedge clk_lnk) begin
        rx_toggle_seen <= rx_toggle;
    end

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync) begin
            sb_in_reset <= 1'b1;
        end else begin
            sb_in_reset <= rst_sb_sync;
        end
    end

    logic        message_new;
    logic [20:0] payload;
    logic        got_credit;
    logic        got_init;

    assign message_new  = (rx_toggle != rx_toggle_seen) && !sb_in_reset;
    assign payload      = rx_message[SB_PAYLOAD_LSB +: 21];
    assign got_credit   = message_new && rx_credit;
    assign got_init     = message_new && rx_init;

    logic       init_armed_bit;
    logic       init_seen_bit;
    logic       init_lost_bit;
    logic       init_ack_bit;
    logic [1:0] init_phase;
    logic [1:0] init_echo;
    logic [7:0] init_expected;

    assign init_armed_bit = payload[INIT_ARMED_BIT];
    assign init_seen_bit  = payload[INIT_SEEN_BIT];
    assign init_lost_bit  = payload[INIT_SEQ_LOST_BIT];
    assign init_ack_bit   = payload[INIT_ACK_BIT];
    assign init_phase     = payload[INIT_PHASE_LSB +: 2];
    assign init_echo      = payload[INIT_ECHO_LSB +: 2];
    assign init_expected  = payload[INIT_EXPECTED_LSB +: 8];

    // ========================================================================
    // Link state (clk_lnk)
    // ========================================================================

    logic       seq_lost;
    logic       lost_at_up;
    logic [1:0] phase;
    logic [1:0] echo;
    logic [1:0] partner_phase;
    logic       seen;
    logic       got_done;
    logic       sent_done;
    logic       partner_lost;
    logic [7:0] partner_expected;
    logic       answer_toggle;
    logic       init_armed;

    logic       sent_toggle;
    logic       sent_toggle_seen;
    logic       sent_detect;

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync) begin
            cfg_enable_lnk <= 1'b0;
        end else begin
            cfg_enable_lnk <= cfg_enable;
        end
    end

    always_ff @(posedge clk_lnk) begin
        sent_toggle_seen <= sent_toggle;
    end

    assign sent_detect = (sent_toggle != sent_toggle_seen) && !sb_in_reset;

    logic leave_error;
    logic go_down;
    logic same_phase;
    logic current_answer;
    logic restart;
    logic partner_moved;
    logic start_init;
    logic go_up;
    logic lost_decision;

    assign leave_error    = port_error && !cfg_enable_lnk;
    assign go_down        = sb_in_reset || leave_error;
    assign same_phase     = init_phase == partner_phase;
    assign current_answer = init_armed_bit && init_seen_bit && (init_echo == phase);
    assign restart        = link_up && got_init && (!init_seen_bit || !same_phase);
    assign partner_moved  = link_init && got_init && got_done && (!init_seen_bit || !same_phase);
    assign start_init     = !go_down && ((!link_up && !link_init) || restart);
    assign go_up          = !go_down && link_init && !init_enter && got_done && sent_done && !partner_moved;
    assign lost_decision  = seq_lost || partner_lost;

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync) begin
            link_up    <= 1'b0;
            link_init  <= 1'b0;
            init_enter <= 1'b0;
            seq_reset  <= 1'b0;
            resync     <= 1'b0;
            seq_lost   <= 1'b1;
            lost_at_up <= 1'b1;
            port_error <= 1'b0;
        end else begin
            init_enter <= start_init;
            seq_reset  <= go_up && lost_decision;
            resync     <= go_up && !lost_decision;

            if (go_down) begin
                link_up   <= 1'b0;
                link_init <= 1'b0;
            end else if (start_init) begin
                link_up   <= 1'b0;
                link_init <= 1'b1;
            end else if (go_up) begin
                link_up   <= 1'b1;
                link_init <= 1'b0;
            end

            // seq_lost is held after a restart at sequence 0 until the
            // partner's first CREDIT shows that it came UP in this phase.
            if (go_up) begin
                lost_at_up <= lost_decision;
                seq_lost   <= lost_decision;
            end else if (leave_error) begin
                seq_lost   <= 1'b1;
            end else if (link_up && got_credit) begin
                seq_lost   <= 1'b0;
            end

            if (leave_error) begin
                port_error <= 1'b0;
            end else if (retry_exceeded) begin
                port_error <= 1'b1;
            end
        end
    end

    // The phase survives rst_lnk_n. rst_sb_sync is a clk_sb register and
    // clk_sb rises only with clk_lnk, so it is taken here directly.
    always_ff @(posedge clk_lnk) begin
        if (rst_sb_sync) begin
            phase <= 2'd0;
        end else if (start_init) begin
            phase <= phase + 2'd1;
        end
    end

    // ========================================================================
    // Handshake of one INIT phase
    // ========================================================================

    // A restart takes seen and echo from the INIT that caused it, because
    // the partner may already be armed.
    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync || go_down) begin
            seen      <= 1'b0;
            got_done  <= 1'b0;
            sent_done <= 1'b0;
        end else if (start_init) begin
            seen      <= restart && init_armed_bit;
            got_done  <= 1'b0;
            sent_done <= 1'b0;
        end else if (link_init) begin
            if (got_init && init_armed_bit) begin
                seen <= 1'b1;
            end
            // An INIT of a restarted partner voids the handshake taken from it
            if (got_init && current_answer) begin
                got_done <= 1'b1;
            end else if (partner_moved) begin
                got_done <= 1'b0;
            end
            // The first cycle of a phase may still see a message sampled
            // with the fields of the phase before.
            if (sent_detect && !init_enter) begin
                sent_done <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk_lnk) begin
        if ((start_init || link_init) && got_init && init_armed_bit) begin
            echo <= init_phase;
        end
    end

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync || start_init) begin
            partner_lost <= 1'b0;
        end else if (link_init && got_init && current_answer) begin
            partner_lost <= init_lost_bit;
        end
    end

    always_ff @(posedge clk_lnk) begin
        if (link_init && got_init && current_answer) begin
            partner_phase    <= init_phase;
            partner_expected <= init_expected;
        end
    end

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync) begin
            answer_toggle <= 1'b0;
            init_armed    <= 1'b0;
        end else begin
            if (link_up && got_init && init_seen_bit && same_phase && !init_ack_bit) begin
                answer_toggle <= !answer_toggle;
            end
            init_armed <= link_init && rx_armed && tx_idle;
        end
    end

    assign resync_seq = partner_expected;

    // ========================================================================
    // Transmit credits (clk_lnk)
    // ========================================================================

    // After each UP no data flit leaves until a CREDIT has come in. Its
    // snapshot sets the base, less the flits that the replay will place in
    // the partner FIFO. up_age lets the frees of UP reach sent_less_unacked.
    logic [7:0] sent_count;
    logic [7:0] partner_freed;
    logic [7:0] credit_margin;
    logic [7:0] unacked_seen;
    logic [7:0] sent_less_unacked;
    logic [1:0] up_age;
    logic       credit_since_up;
    logic       fresh;
    logic       fresh_settled;
    logic       base_take;
    logic [7:0] base;
    logic [7:0] limit;
    logic [7:0] available;

    assign base_take = link_up && !fresh && credit_since_up && (up_age == 2'd3);

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync) begin
            sent_count    <= 8'd0;
            partner_freed <= 8'd0;
            credit_margin <= 8'd0;
            base          <= 8'd0;
        end else begin
            if (new_flit_start) begin
                sent_count <= sent_count + 8'd1;
            end
            if (got_credit) begin
                partner_freed <= payload[CREDIT_FREED_LSB +: 8];
                credit_margin <= {4'd0, payload[CREDIT_FREE_LSB +: 4]} - payload[CREDIT_FREED_LSB +: 8];
            end
            if (base_take) begin
                base <= credit_margin + sent_less_unacked;
            end
        end
    end

    // Two stages ahead of base keep the sum short. Neither count moves
    // while no data flit may leave.
    always_ff @(posedge clk_lnk) begin
        unacked_seen      <= unacked;
        sent_less_unacked <= sent_count - unacked_seen;
    end

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync || !link_up) begin
            up_age          <= 2'd0;
            credit_since_up <= 1'b0;
            fresh           <= 1'b0;
            fresh_settled   <= 1'b0;
        end else begin
            if (up_age != 2'd3) begin
                up_age <= up_age + 2'd1;
            end
            if (got_credit) begin
                credit_since_up <= 1'b1;
            end
            if (base_take) begin
                fresh <= 1'b1;
            end
            fresh_settled <= fresh;
        end
    end

    assign credit_fresh = fresh;

    // limit and credit_ok trail base by one cycle each, so fresh_settled
    // holds credit_ok low until the new base has reached it.
    always_ff @(posedge clk_lnk) begin
        limit <= partner_freed + base;
    end

    assign available = limit - sent_count;

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync) begin
            credit_ok <= 1'b0;
        end else begin
            credit_ok <= link_up && fresh_settled && (available != 8'd0) && !available[7];
        end
    end

    // ========================================================================
    // Sideband transmit (clk_sb)
    // ========================================================================

    logic       answer_done;
    logic [7:0] last_freed;
    logic [2:0] credit_timer;
    logic [2:0] init_timer;

    logic       answer_pending;
    logic       send_answer;
    logic       send_init;
    logic       send_credit;
    logic       sends_armed_seen;

    // A CREDIT goes only in UP, because one sent after this end's rst_lnk_n
    // would carry a freed count from zero to a partner that is still UP.
    assign answer_pending   = link_up && (answer_toggle != answer_done);
    assign send_answer      = answer_pending;
    assign send_init        = !send_answer && link_init && (init_timer == 3'd0);
    assign send_credit      = link_up && !send_answer && !send_init && ((rxf_freed_count != last_freed) || (credit_timer == 3'd7));
    assign sends_armed_seen = send_init && init_armed && seen;

    logic [1:0]  echo_sent;
    logic [20:0] init_payload;
    logic [20:0] credit_payload;
    logic [23:0] init_high;
    logic [23:0] credit_high;

    // An answer echoes the partner phase of the last UP
    assign echo_sent      = send_answer ? partner_phase : (seen ? echo : 2'd0);
    assign init_payload   = {1'b0,
                             echo_sent,
                             phase,
                             send_answer,
                             send_answer ? lost_at_up : seq_lost,
                             send_answer || seen,
                             send_answer || init_armed,
                             rxf_free_entries,
                             rx_expected};
    assign credit_payload = {9'd0, rxf_free_entries, rxf_freed_count};
    assign init_high      = {SB_INIT, init_payload};
    assign credit_high    = {SB_CREDIT, credit_payload};

    always_ff @(posedge clk_sb) begin
        if (rst_sb_sync) begin
            answer_done  <= 1'b0;
            last_freed   <= 8'd0;
            credit_timer <= 3'd0;
            init_timer   <= 3'd0;
            sent_toggle  <= 1'b0;
            sb_tx_valid  <= 1'b0;
        end else begin
            if (!link_up || send_answer) begin
                answer_done <= answer_toggle;
            end

            if (send_credit) begin
                last_freed   <= rxf_freed_count;
                credit_timer <= 3'd0;
            end else if (credit_timer != 3'd7) begin
                credit_timer <= credit_timer + 3'd1;
            end

            if (!link_init) begin
                init_timer <= 3'd0;
            end else if (send_init) begin
                init_timer <= 3'd7;
            end else if (init_timer != 3'd0) begin
                init_timer <= init_timer - 3'd1;
            end

            if (sends_armed_seen) begin
                sent_toggle <= !sent_toggle;
            end

            sb_tx_valid <= send_answer || send_init || send_credit;
        end
    end

    // Both check bytes are formed ahead of the choice between the messages
    always_ff @(posedge clk_sb) begin
        if (send_credit) begin
            sb_tx_msg <= {credit_high, crc8_message(credit_high)};
        end else begin
            sb_tx_msg <= {init_high, crc8_message(init_high)};
        end
    end

endmodule
