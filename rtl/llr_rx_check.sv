// ============================================================================
// llr_rx_check.sv : receive CRC, sequence and Ack/Nak check
// ============================================================================

module llr_rx_check
    import llr_pkg::*;
(
    input  logic         clk_lnk,
    input  logic         rst_lnk_sync,

    input  logic [127:0] phy_rx_data,
    input  logic         phy_rx_valid,

    input  logic         link_up,
    input  logic         link_init,
    input  logic         init_enter,
    input  logic         seq_reset,
    output logic         rx_armed,

    output logic         rxf_wr_en,
    output logic [3:0]   rxf_wr_beat,
    output logic [127:0] rxf_wr_data,
    output logic         rxf_commit,
    output logic         rxf_drop,
    output logic         rxf_discarded,
    input  logic         rxf_space,
    input  logic         rxf_fab_in_reset,

    output logic         ack_request,
    output logic         nak_request,
    output logic         ack_valid,
    output logic [7:0]   ack_seq,
    output logic [7:0]   expected_seq,
    output logic         nak_hold,
    output logic         nak_verdict_due,

    output logic         event_valid,
    output logic         event_ack,
    output logic         event_nak,
    output logic [7:0]   event_seq,

    input  logic         ack_error,
    input  logic         cfg_clear_errors,
    output logic [15:0]  sts_crc_errors
);

    // ========================================================================
    // PHY input register
    // ========================================================================

    logic [127:0] rx_data;
    logic         rx_valid;

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync) begin
            rx_valid <= 1'b0;
        end else begin
            rx_valid <= phy_rx_valid;
        end
    end

    always_ff @(posedge clk_lnk) begin
        rx_data <= phy_rx_data;
    end

    // ========================================================================
    // Arming and beat count
    // ========================================================================

    logic       armed;
    logic [3:0] beat_count;
    logic       disarm;

    assign disarm = (!link_up && !link_init) || init_enter;

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync || disarm) begin
            armed <= 1'b0;
        end else if (link_init && !rx_valid) begin
            armed <= 1'b1;
        end
    end

    assign rx_armed = armed;

    logic beat_valid;
    logic beat_first;
    logic beat_last;
    logic cut_short;
    logic abandoned;
    logic flit_end;

    assign beat_valid = armed && rx_valid;
    assign beat_first = beat_valid && (beat_count == 4'd0);
    assign beat_last  = beat_valid && (beat_count == 4'd15);
    assign cut_short  = armed && !rx_valid && (beat_count != 4'd0);
    assign abandoned  = armed && disarm && (beat_count != 4'd0);
    assign flit_end   = beat_last || cut_short;

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync || disarm || !beat_valid) begin
            beat_count <= 4'd0;
        end else begin
            beat_count <= beat_count + 4'd1;
        end
    end

    // ========================================================================
    // Header of the flit in progress
    // ========================================================================

    logic       first_type_data;
    logic       first_type_valid;
    logic       accept;
    logic       flit_data;
    logic       flit_type_valid;
    logic       flit_ack;
    logic       flit_nak;
    logic [7:0] flit_seq;
    logic [7:0] flit_ack_seq;

    assign first_type_data  = rx_data[HDR_TYPE_LSB +: 2] == FLIT_DATA;
    assign first_type_valid = first_type_data || (rx_data[HDR_TYPE_LSB +: 2] == FLIT_CONTROL);

    // Only flits that begin while the link is up are acted on. A flit that
    // straddles a sequence reset belongs to the old numbering. A flit still
    // arriving when the link leaves UP is dropped, because its last beats
    // are no longer written to the FIFO.
    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync || seq_reset || disarm) begin
            accept <= 1'b0;
        end else if (beat_first) begin
            accept <= link_up;
        end
    end

    always_ff @(posedge clk_lnk) begin
        if (beat_first) begin
            flit_data       <= first_type_data;
            flit_type_valid <= first_type_valid;
            flit_ack        <= rx_data[HDR_ACK_BIT];
            flit_nak        <= rx_data[HDR_NAK_BIT];
            flit_seq        <= rx_data[HDR_SEQ_LSB +: 8];
            flit_ack_seq    <= rx_data[HDR_ACKSEQ_LSB +: 8];
        end
    end

    assign event_seq = flit_ack_seq;

    // ========================================================================
    // CRC check
    // ========================================================================

    logic [15:0] crc_state;
    logic [15:0] crc_base;
    logic [15:0] crc_next;
    logic        crc0_good;
    logic        flit_good;

    // Running the CRC over a half including its two CRC bytes leaves zero
    assign crc_base = (beat_count[2:0] == 3'd0) ? CRC16_INIT : crc_state;
    assign crc_next = crc16_beat(crc_base, rx_data);

    always_ff @(posedge clk_lnk) begin
        crc_state <= crc_next;
        if (beat_valid && (beat_count == 4'd7)) begin
            crc0_good <= crc_next == 16'd0;
        end
    end

    assign flit_good = beat_last && crc0_good && (crc_next == 16'd0) && flit_type_valid;

    // ========================================================================
    // Sequence check
    // ========================================================================

    logic [7:0] expected;
    logic [7:0] seq_distance;
    logic       seq_in_order;
    logic       seq_behind;

    assign seq_distance = expected - flit_seq;

    always_ff @(posedge clk_lnk) begin
        seq_in_order <= seq_distance == 8'd0;
        seq_behind   <= (seq_distance != 8'd0) && (seq_distance <= 8'd128);
    end

    assign expected_seq = expected;

    // ========================================================================
    // FIFO write stage
    // ========================================================================

    // Beats reach the FIFO one cycle after the check stage. The commit of a
    // flit then meets the first write of the next one at the same edge,
    // which the FIFO allows for.
    logic writing;
    logic write_beat;
    logic entry_ok;
    logic fab_reset_seen;

    assign write_beat = beat_first ? (link_up && first_type_data) : (beat_valid && writing);

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync || disarm || flit_end || seq_reset) begin
            writing <= 1'b0;
        end else if (beat_first) begin
            writing <= link_up && first_type_data;
        end
    end

    logic wr_stage_valid;

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync) begin
            wr_stage_valid <= 1'b0;
        end else begin
            wr_stage_valid <= write_beat && !disarm;
        end
    end

    always_ff @(posedge clk_lnk) begin
        rxf_wr_data <= rx_data;
        rxf_wr_beat <= beat_count;
    end

    // The FIFO judges space itself when beat 0 is written and holds its
    // answer on rxf_space for the rest of the flit.
    logic wr_stage_second;

    assign wr_stage_second = wr_stage_valid && (rxf_wr_beat == 4'd1);
    assign rxf_wr_en       = wr_stage_valid;

    always_ff @(posedge clk_lnk) begin
        if (wr_stage_second) begin
            entry_ok <= rxf_space;
        end
    end

    always_ff @(posedge clk_lnk) begin
        if (wr_stage_valid && (rxf_wr_beat == 4'd0)) begin
            fab_reset_seen <= rxf_fab_in_reset;
        end else if (wr_stage_valid) begin
            fab_reset_seen <= fab_reset_seen || rxf_fab_in_reset;
        end
    end

    // ========================================================================
    // Verdict
    // ========================================================================

    // Stage 2 holds only the CRC and type result. What follows from it is
    // decoded from registers in the next cycle: the Ack/Nak event goes to the
    // retry controller at once and the rest is registered.
    logic verdict_end;
    logic verdict_good;
    logic verdict_drop;

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync) begin
            verdict_end  <= 1'b0;
            verdict_good <= 1'b0;
            verdict_drop <= 1'b0;
        end else begin
            verdict_end  <= flit_end;
            verdict_good <= flit_good;
            verdict_drop <= abandoned || (seq_reset && writing);
        end
    end

    logic acted;
    logic good;
    logic good_data;
    logic in_order;
    logic in_reset;
    logic commit;
    logic discard_reset;
    logic overrun;
    logic accepted;
    logic duplicate;
    logic bad;
    logic wants_nak;
    logic nak_armed;

    assign acted         = accept && !seq_reset;
    assign good          = verdict_end && verdict_good;
    assign good_data     = good && flit_data && acted;
    assign in_order      = good_data && seq_in_order;
    assign in_reset      = fab_reset_seen || rxf_fab_in_reset;
    assign commit        = in_order && entry_ok && !in_reset;
    assign discard_reset = in_order && in_reset;
    assign overrun       = in_order && !entry_ok && !in_reset;
    assign accepted      = commit || discard_reset;
    assign duplicate     = good_data && seq_behind;
    assign bad           = verdict_end && !verdict_good;
    assign wants_nak     = acted && (bad || (good_data && !seq_in_order && !seq_behind));

    assign event_valid   = good && acted;
    assign event_ack     = flit_ack;
    assign event_nak     = flit_nak;

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync) begin
            rxf_commit    <= 1'b0;
            rxf_drop      <= 1'b0;
            rxf_discarded <= 1'b0;
            ack_request   <= 1'b0;
            nak_request   <= 1'b0;
        end else begin
            rxf_commit    <= commit;
            rxf_drop      <= (verdict_end && acted && flit_data && !commit) || verdict_drop;
            rxf_discarded <= discard_reset;
            ack_request   <= accepted || duplicate;
            nak_request   <= wants_nak && nak_armed;
        end
    end

    // One Nak per error: armed again by the next flit taken in order
    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync || seq_reset) begin
            nak_armed <= 1'b1;
        end else if (accepted) begin
            nak_armed <= 1'b1;
        end else if (wants_nak) begin
            nak_armed <= 1'b0;
        end
    end

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync || seq_reset) begin
            expected  <= 8'd0;
            ack_seq   <= 8'd255;
            ack_valid <= 1'b0;
        end else if (accepted) begin
            expected  <= expected + 8'd1;
            ack_seq   <= flit_seq;
            ack_valid <= 1'b1;
        end
    end

    // ========================================================================
    // Nak-verdict hold
    // ========================================================================

    // From a beat 0 with its nak flag until the cycle after the verdict, when
    // the rewound replay pointer takes over.
    logic hold;
    logic hold_tail;
    logic hold_start;

    assign hold_start = beat_first && link_up && rx_data[HDR_NAK_BIT];

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync || flit_end || disarm) begin
            hold <= 1'b0;
        end else if (hold_start) begin
            hold <= 1'b1;
        end
    end

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync) begin
            hold_tail <= 1'b0;
        end else begin
            hold_tail <= hold && flit_end;
        end
    end

    assign nak_hold = hold_start || hold || hold_tail;

    // Last beat of a Nak flit in the phy_rx register, one cycle before its
    // verdict. Replay reads wait here too, because the verdict may rewind.
    assign nak_verdict_due = hold && flit_end;

    // ========================================================================
    // Error counter
    // ========================================================================

    logic        clear_level;
    logic        clear_delay;
    logic        clear_seen;
    logic        clear_pulse;
    logic        line_error;
    logic [1:0]  error_events;
    logic [16:0] error_sum;

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync) begin
            clear_level <= 1'b0;
            clear_delay <= 1'b0;
            clear_seen  <= 1'b0;
            line_error  <= 1'b0;
        end else begin
            clear_level <= cfg_clear_errors;
            clear_delay <= clear_level;
            clear_seen  <= clear_delay;
            line_error  <= bad || overrun;
        end
    end

    // The register block clears the toggle in its own reset, which rst_fab_n
    // alone must not turn into a clear. The extra stage gives
    // rxf_fab_in_reset a cycle of margin over the two reset synchronizers.
    assign clear_pulse = (clear_delay != clear_seen) && !rxf_fab_in_reset;

    assign error_events = {1'b0, line_error} + {1'b0, ack_error};
    assign error_sum    = {1'b0, sts_crc_errors} + {15'd0, error_events};

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync) begin
            sts_crc_errors <= 16'd0;
        end else if (clear_pulse) begin
            sts_crc_errors <= {14'd0, error_events};
        end else if (error_sum[16]) begin
            sts_crc_errors <= 16'hFFFF;
        end else begin
            sts_crc_errors <= error_sum[15:0];
        end
    end

endmodule
