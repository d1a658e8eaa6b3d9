// ============================================================================
// llr_retry_ctrl.sv : retry pointers, replay reads and timer
// ============================================================================

module llr_retry_ctrl (
    input  logic         clk_lnk,
    input  logic         rst_lnk_sync,

    input  logic [3:0]   cfg_retry_limit,
    input  logic [15:0]  cfg_replay_timeout,
    input  logic         cfg_clear_replays,
    input  logic         fab_in_reset,

    input  logic         link_up,
    input  logic         credit_fresh,
    input  logic         port_error,
    input  logic         seq_reset,
    input  logic         resync,
    input  logic [7:0]   resync_seq,

    input  logic         event_valid,
    input  logic         event_ack,
    input  logic         event_nak,
    input  logic [7:0]   event_seq,

    input  logic         new_flit_start,
    input  logic         replay_grant,

    output logic [7:0]   next_seq,
    output logic [7:0]   unacked,
    output logic         unacked_full,
    output logic         replay_pending,
    output logic         replay_rewind,
    output logic         replay_bank,

    output logic         bk_rd_en,
    output logic [8:0]   bk_rd_addr,
    output logic         replay_tag_valid,
    output logic [3:0]   replay_tag_beat,

    output logic         ack_error,
    output logic         retry_exceeded,
    output logic         sts_replaying,
    output logic [15:0]  sts_replays
);

    // ========================================================================
    // Configuration resampled on clk_lnk
    // ========================================================================

    logic [3:0]  retry_limit;
    logic [15:0] replay_timeout;
    logic        clear_level;
    logic        clear_delay;
    logic        clear_seen;
    logic        clear_pulse;

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync) begin
            retry_limit    <= 4'd7;
            replay_timeout <= 16'd1024;
            clear_level    <= 1'b0;
            clear_delay    <= 1'b0;
            clear_seen     <= 1'b0;
        end else begin
            retry_limit    <= cfg_retry_limit;
            replay_timeout <= cfg_replay_timeout;
            clear_level    <= cfg_clear_replays;
            clear_delay    <= clear_level;
            clear_seen     <= clear_delay;
        end
    end

    // The register block clears the toggle in its own reset, which rst_fab_n
    // alone must not turn into a clear. The extra stage gives fab_in_reset a
    // cycle of margin over the two reset synchronizers.
    assign clear_pulse = (clear_delay != clear_seen) && !fab_in_reset;

    // ========================================================================
    // Ack and Nak classification
    // ========================================================================

    logic [7:0] ack_ptr;
    logic [7:0] replay_ptr;
    logic       replay_active;

    logic [7:0] target_in;
    logic [7:0] target_offset;
    logic [7:0] unacked_count;
    logic [7:0] replay_offset;

    // The target (first sequence number not freed) is stable for a cycle
    // before its event, so the range checks are registered ahead of it.
    assign target_in     = link_up ? (event_seq + 8'd1) : resync_seq;
    assign target_offset = target_in - ack_ptr;
    assign unacked_count = next_seq - ack_ptr;
    assign replay_offset = replay_ptr - ack_ptr;
    assign unacked       = unacked_count;

    logic [7:0] target;
    logic       target_in_window;
    logic       target_behind;
    logic       target_frees;
    logic       target_is_next;
    logic       target_past_replay;

    always_ff @(posedge clk_lnk) begin
        target             <= target_in;
        target_in_window   <= target_offset <= unacked_count;
        target_behind      <= target_offset[7];
        target_frees       <= target_offset != 8'd0;
        target_is_next     <= target_in == next_seq;
        target_past_replay <= target_offset > replay_offset;
    end

    // ========================================================================
    // Events
    // ========================================================================

    logic ack_seen;
    logic nak_seen;
    logic pointer_event;
    logic frees;
    logic nak_rewind;
    logic nak_clears;
    logic ack_skips;
    logic timer_expired;
    logic replay_start;
    logic [7:0] replay_from;

    assign ack_seen      = event_valid && event_ack && !event_nak;
    assign nak_seen      = (event_valid && event_nak) || resync;
    assign pointer_event = (ack_seen || nak_seen) && target_in_window;
    assign frees         = pointer_event && target_frees;

    assign nak_rewind    = nak_seen && target_in_window && !target_is_next;
    assign nak_clears    = nak_seen && target_in_window && target_is_next;
    assign ack_skips     = ack_seen && target_in_window && replay_active && target_past_replay;

    assign replay_start  = nak_rewind || (timer_expired && !(ack_seen || nak_seen));
    assign replay_from   = nak_rewind ? target : ack_ptr;

    // ========================================================================
    // Retry limit
    // ========================================================================

    logic [4:0] consecutive;
    logic [4:0] consecutive_next;
    logic       limit_hit;
    logic       replay_accepted;
    logic       timer_unread;
    logic       replaces_timer;
    logic       replay_counted;

    // A Nak's rewind that replaces a timer replay before its first read
    // counts no replay of its own. If the Nak frees a flit, the count
    // restarts at the rewind as usual.
    assign replaces_timer   = nak_rewind && replay_active && timer_unread;
    assign replay_counted   = replay_start && !replaces_timer;
    assign consecutive_next = frees ? {4'd0, replay_start} : consecutive + {4'd0, replay_counted};
    assign limit_hit        = replay_start && (consecutive_next > {1'b0, retry_limit});
    assign replay_accepted  = replay_start && !limit_hit;

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync || seq_reset) begin
            consecutive <= 5'd0;
        end else if (frees || replay_accepted) begin
            consecutive <= consecutive_next;
        end
    end

    // ========================================================================
    // Sequence, ack and replay pointers
    // ========================================================================

    logic last_replay;

    assign last_replay = (replay_ptr + 8'd1) == next_seq;

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync || seq_reset) begin
            next_seq      <= 8'd0;
            ack_ptr       <= 8'd0;
            replay_ptr    <= 8'd0;
            replay_active <= 1'b0;
        end else begin
            if (new_flit_start) begin
                next_seq <= next_seq + 8'd1;
            end

            if (pointer_event) begin
                ack_ptr <= target;
            end

            // A timer replay wins over the read that starts in the same
            // cycle: that flit goes out and the replay restarts behind it.
            // No read starts in the cycle of a Nak's rewind or the one before.
            if (replay_accepted) begin
                replay_ptr    <= replay_from;
                replay_active <= 1'b1;
            end else if (nak_clears) begin
                replay_ptr    <= target;
                replay_active <= 1'b0;
            end else if (ack_skips) begin
                replay_ptr    <= target;
                replay_active <= !target_is_next;
            end else if (replay_grant) begin
                replay_ptr    <= replay_ptr + 8'd1;
                replay_active <= !last_replay;
            end
        end
    end

    // Timer replay whose first flit is not read yet
    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync || seq_reset) begin
            timer_unread <= 1'b0;
        end else if (replay_accepted) begin
            timer_unread <= !nak_rewind;
        end else if (replay_grant) begin
            timer_unread <= 1'b0;
        end
    end

    assign replay_pending = replay_active;
    assign replay_rewind  = nak_rewind;
    assign replay_bank    = replay_ptr[0];
    assign sts_replaying  = replay_active;

    // ========================================================================
    // Window state
    // ========================================================================

    logic unacked_nonzero;

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync || seq_reset) begin
            unacked_full    <= 1'b0;
            unacked_nonzero <= 1'b0;
        end else begin
            unacked_full    <= unacked_count[5];
            unacked_nonzero <= unacked_count != 8'd0;
        end
    end

    // ========================================================================
    // Replay timer
    // ========================================================================

    logic [15:0] timer;
    logic        timer_zero;
    logic        timer_running;
    logic        timer_restart;

    assign timer_running = link_up && credit_fresh && !port_error && unacked_nonzero;
    assign timer_restart = !timer_running || frees || replay_accepted;
    assign timer_expired = timer_running && timer_zero;

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync) begin
            timer <= 16'd1024;
        end else if (timer_restart) begin
            timer <= replay_timeout;
        end else if (timer != 16'd0) begin
            timer <= timer - 16'd1;
        end
    end

    // Zero flag of the next timer value, found without the decrement
    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync) begin
            timer_zero <= 1'b0;
        end else if (timer_restart) begin
            timer_zero <= replay_timeout == 16'd0;
        end else begin
            timer_zero <= timer[15:1] == 15'd0;
        end
    end

    // ========================================================================
    // Replay read requests
    // ========================================================================

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync) begin
            bk_rd_en <= 1'b0;
        end else if (replay_grant) begin
            bk_rd_en <= 1'b1;
        end else if (bk_rd_addr[3:0] == 4'd15) begin
            bk_rd_en <= 1'b0;
        end
    end

    always_ff @(posedge clk_lnk) begin
        if (replay_grant) begin
            bk_rd_addr <= {replay_ptr[4:0], 4'd0};
        end else if (bk_rd_en) begin
            bk_rd_addr[3:0] <= bk_rd_addr[3:0] + 4'd1;
        end
    end

    // Read data reaches the partition pins three cycles after the request
    // register, through the bank controller and the SRAM.
    logic [2:0]       tag_valid;
    logic [2:0][3:0]  tag_beat;

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync) begin
            tag_valid <= 3'b000;
        end else begin
            tag_valid <= {tag_valid[1:0], bk_rd_en};
        end
    end

    always_ff @(posedge clk_lnk) begin
        tag_beat <= {tag_beat[1:0], bk_rd_addr[3:0]};
    end

    assign replay_tag_valid = tag_valid[2];
    assign replay_tag_beat  = tag_beat[2];

    // ========================================================================
    // Error pulses and replay counter
    // ========================================================================

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync) begin
            ack_error      <= 1'b0;
            retry_exceeded <= 1'b0;
        end else begin
            ack_error      <= (ack_seen || nak_seen) && !target_in_window && !target_behind;
            retry_exceeded <= limit_hit;
        end
    end

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync) begin
            sts_replays <= 16'd0;
        end else if (clear_pulse) begin
            sts_replays <= {15'd0, replay_accepted && replay_counted};
        end else if (replay_accepted && replay_counted && (sts_replays != 16'hFFFF)) begin
            sts_replays <= sts_replays + 16'd1;
        end
    end

endmodule
