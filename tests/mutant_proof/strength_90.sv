// ============================================================================
// strength_90.sv : relational invariants for FIFO mutant 90
// ============================================================================

module mutant_strength (
    input  logic          u_clocks__lnk_reset_seen,
    input  logic          u_clocks__released,
    input  logic          u_clocks__rst_lnk_sync,
    input  logic          u_clocks__rst_fab_sync,
    input  logic          u_clocks__top_rst_sync_n,
    input  logic [1:0]    u_clocks__u_clk_gen__phase,
    input  logic          u_clocks__fab_reset_seen,
    input  logic          u_clocks__first_step,
    input  logic          u_clocks__clk_root,
    input  logic          u_clocks__rst_fab_async_n,
    input  logic          u_clocks__u_rst_fab_async__stage1_n,
    input  logic          u_clocks__u_rst_fab_sync__stage1_n,
    input  logic          u_clocks__u_rst_lnk_async__stage2_n,
    input  logic          u_clocks__u_rst_lnk_sync__stage1_n,
    input  logic          u_clocks__u_clk_gen__u_cg_port0_fab__u_icg__enable_latched,
    input  logic          clk_lnk,
    input  logic          clk_fab,

    input  logic [3:0]    ref__u_rx_check__beat_count,
    input  logic          ref__u_rx_check__writing,
    input  logic          ref__u_rx_check__wr_stage_valid,
    input  logic [3:0]    ref__u_rx_check__rxf_wr_beat,
    input  logic          ref__u_rx_check__rxf_commit,
    input  logic          ref__u_rx_check__verdict_end,
    input  logic          ref__u_rx_check__verdict_good,
    input  logic          ref__u_rx_check__verdict_drop,
    input  logic          ref__u_rx_check__rxf_drop,
    input  logic          ref__u_rx_check__accept,
    input  logic          ref__u_rx_check__flit_data,
    input  logic          ref__u_rx_check__entry_ok,
    input  logic          ref__u_rx_check__fab_reset_seen,

    input  logic          ref__u_rx_fifo__fab_in_reset,
    input  logic          ref__u_rx_fifo__receiving,
    input  logic          ref__u_rx_fifo__entry_ok,
    input  logic [2:0]    ref__u_rx_fifo__write_entry,
    input  logic [3:0]    ref__u_rx_fifo__commit_count,
    input  logic [3:0]    ref__u_rx_fifo__done_count,
    input  logic [3:0]    ref__u_rx_fifo__read_entry_select,
    input  logic [7:0]    ref__u_rx_fifo__read_word_select,
    input  logic          ref__u_rx_fifo__out_valid,
    input  logic          ref__u_rx_fifo__out_last,
    input  logic          ref__u_rx_fifo__word_new,
    input  logic          ref__u_rx_fifo__word_old,
    input  logic [2:0]    ref__u_rx_fifo__word_slot,
    input  logic [2:0]    ref__u_rx_fifo__word_entry,
    input  logic [255:0]  ref__u_rx_fifo__word_data,
    input  logic [8191:0] ref__u_rx_fifo__stored_word,
    input  logic [8191:0] mut__u_rx_fifo__stored_word,
    input  logic [255:0]  ref__u_rx_fifo__fab_rx_data,
    input  logic [255:0]  mut__u_rx_fifo__fab_rx_data
);

    // The copies are tied again in the step in which the lnk reset first
    // acts, so the power-up run before it leaves no difference behind
    logic lnk_reset_before = 1'b0;
    (* keep *) logic tie_now;

    always @($global_clock) begin
        lnk_reset_before <= u_clocks__lnk_reset_seen;
    end

    assign tie_now = u_clocks__lnk_reset_seen && !lnk_reset_before;

    // ========================================================================
    // Reset sequence from power-up
    // ========================================================================

    // All pins are low at step 0, so the lnk reset has acted by the third
    // clk_lnk edge, while the fab synchronizer needs four clk_fab edges and
    // clk_fab has at most two by then
    logic [1:0] lnk_edges = 2'd0;
    logic [1:0] fab_edges = 2'd0;
    logic       aligned;

    always_ff @(posedge clk_lnk) begin
        if (lnk_edges != 2'd3) begin
            lnk_edges <= lnk_edges + 2'd1;
        end
    end

    always_ff @(posedge clk_fab) begin
        if (fab_edges != 2'd3) begin
            fab_edges <= fab_edges + 2'd1;
        end
    end

    assign aligned = lnk_edges >= 2'd2;

    // ========================================================================
    // FIFO state after a fab reset
    // ========================================================================

    // The FIFO is clean from the lnk edge after a clk_fab edge in fab reset
    // that follows the lnk reset. Before it the check stage can commit
    // power-up flits.
    logic fab_reset_sampled = 1'b0;
    logic fab_reset_edge = 1'b0;
    logic fifo_clean = 1'b0;
    logic settled;
    logic fab_side_reset;

    always_ff @(posedge clk_fab) begin
        fab_reset_edge <= fab_reset_edge || (u_clocks__lnk_reset_seen && u_clocks__rst_fab_sync);
    end

    always_ff @(posedge clk_lnk) begin
        fab_reset_sampled <= u_clocks__rst_fab_sync;
        fifo_clean        <= fifo_clean || (fab_reset_edge && ref__u_rx_fifo__fab_in_reset);
    end

    assign settled        = fifo_clean && !u_clocks__rst_fab_sync && !ref__u_rx_fifo__fab_in_reset;
    assign fab_side_reset = ref__u_rx_fifo__done_count == 4'd0 && ref__u_rx_fifo__read_entry_select == 4'd1
                         && ref__u_rx_fifo__read_word_select == 8'd1 && !ref__u_rx_fifo__out_valid
                         && !ref__u_rx_fifo__out_last;

    // Entries between the read and the commit count
    logic [3:0] stored_entries;
    logic [1:0] read_entry;
    logic [3:0] stored_mask;

    assign stored_entries = ref__u_rx_fifo__commit_count - ref__u_rx_fifo__done_count;
    assign read_entry     = ref__u_rx_fifo__done_count[1:0] + {1'b0, ref__u_rx_fifo__out_last};

    always_comb begin
        for (int entry = 0; entry < 4; entry++) begin
            stored_mask[entry] = {2'd0, 2'(entry) - ref__u_rx_fifo__done_count[1:0]} < stored_entries;
        end
    end

    // ========================================================================
    // Slots of the flit being written
    // ========================================================================

    logic       starting;
    logic       beat_high;
    logic       tracked;
    logic [7:0] issued;
    logic [7:0] issued_before;

    assign starting  = ref__u_rx_check__wr_stage_valid && (ref__u_rx_check__rxf_wr_beat == 4'd0) && !u_clocks__rst_lnk_sync;
    assign beat_high = ref__u_rx_check__wr_stage_valid && ref__u_rx_check__rxf_wr_beat[0] && ref__u_rx_fifo__entry_ok
                    && !u_clocks__rst_lnk_sync;
    assign tracked   = flit_clean && settled && ref__u_rx_fifo__receiving && ref__u_rx_fifo__entry_ok
                    && !ref__u_rx_check__fab_reset_seen;

    // Only a flit that started on a clean FIFO is followed
    logic flit_clean;

    always_ff @(posedge clk_lnk) begin
        flit_clean <= starting ? settled : (flit_clean && settled);
    end

    always_ff @(posedge clk_lnk) begin
        if (starting) begin
            issued <= 8'd0;
        end else if (beat_high) begin
            issued <= issued | (8'd1 << ref__u_rx_check__rxf_wr_beat[3:1]);
        end
    end

    assign issued_before = (8'd1 << ref__u_rx_check__rxf_wr_beat[3:1]) - 8'd1;

    // A word is offered for two clk_lnk cycles and written at the one
    // clk_fab edge among them. In the second cycle that edge is still due
    // only if phase[0] is 1.
    logic landed;

    assign landed = !(ref__u_rx_fifo__word_new || (ref__u_rx_fifo__word_old && u_clocks__u_clk_gen__phase[0]));

    // ========================================================================
    // Stored words
    // ========================================================================

    logic [31:0] word_apart;
    logic [31:0] word_guarded;
    logic [31:0] word_pending;
    logic [4:0]  pending_index;
    logic [255:0] pending_word;

    assign pending_index = {ref__u_rx_fifo__word_entry[1:0], ref__u_rx_fifo__word_slot};
    assign pending_word  = ref__u_rx_fifo__stored_word[(31 - pending_index) * 256 +: 256];

    always_comb begin
        for (int index = 0; index < 32; index++) begin
            word_apart[index]   = ref__u_rx_fifo__stored_word[(31 - index) * 256 +: 256]
                               != mut__u_rx_fifo__stored_word[(31 - index) * 256 +: 256];
            word_guarded[index] = settled && (stored_mask[index / 8]
                               || (tracked && ref__u_rx_fifo__write_entry == 3'(index / 8) && issued[index % 8]));
            word_pending[index] = (ref__u_rx_fifo__word_entry == 3'(index / 8)) && (ref__u_rx_fifo__word_slot == 3'(index % 8))
                               && !landed;
        end
    end

    // ========================================================================
    // Invariants
    // ========================================================================

    always @* begin
        reset_before_check : assert (!u_clocks__released || (u_clocks__lnk_reset_seen && u_clocks__fab_reset_seen));

        // power-up sequence
        if (u_clocks__first_step) begin
            first_low : assert (!u_clocks__clk_root && u_clocks__u_rst_lnk_async__stage2_n);
        end
        if (lnk_edges == 2'd0) begin
            no_lnk_edge : assert (u_clocks__first_step && fab_edges == 2'd0);
        end
        if (lnk_edges == 2'd1) begin
            lnk_edge_1 : assert (!u_clocks__u_rst_lnk_sync__stage1_n && fab_edges <= 2'd1);
        end
        if (lnk_edges == 2'd2) begin
            lnk_edge_2 : assert (u_clocks__rst_lnk_sync && fab_edges <= 2'd1);
        end
        if (lnk_edges == 2'd3) begin
            lnk_edge_3 : assert (u_clocks__lnk_reset_seen);
        end
        if (fab_edges == 2'd0) begin
            no_fab_edge : assert (!u_clocks__u_rst_fab_async__stage1_n && !u_clocks__rst_fab_async_n
                                  && !u_clocks__fab_reset_seen && !clk_fab);
        end
        if (fab_edges == 2'd1) begin
            fab_edge_1 : assert (!u_clocks__rst_fab_async_n);
        end
        if (!u_clocks__lnk_reset_seen && fab_edges != 2'd0) begin
            fab_held : assert (!u_clocks__u_rst_fab_sync__stage1_n);
        end
        if (!u_clocks__clk_root) begin
            fab_gate_open : assert (u_clocks__u_clk_gen__u_cg_port0_fab__u_icg__enable_latched == u_clocks__u_clk_gen__phase[0]);
        end
        if (clk_fab) begin
            fab_phase : assert (!u_clocks__u_clk_gen__phase[0]);
        end
        if (aligned) begin
            resets_aligned : assert (u_clocks__top_rst_sync_n == !u_clocks__rst_lnk_sync);
            fab_sample_same : assert (fab_reset_sampled == ref__u_rx_fifo__fab_in_reset);
            if (fab_reset_sampled && !u_clocks__rst_fab_sync) begin
                fab_side_clear : assert (fab_side_reset);
            end
        end
        if (fifo_clean) begin
            clean_after_lnk : assert (u_clocks__lnk_reset_seen && aligned && fab_reset_edge);
        end
        if (fab_reset_edge && !fifo_clean) begin
            clean_next : assert (ref__u_rx_fifo__fab_in_reset && !ref__u_rx_fifo__out_valid && ref__u_rx_fifo__done_count == 4'd0);
        end

        // comparison before the FIFO is clean
        if (u_clocks__lnk_reset_seen && u_clocks__fab_reset_seen && !fifo_clean) begin
            early_reset : assert (u_clocks__rst_fab_sync
                                  || (fab_reset_sampled && fab_reset_edge && fab_side_reset)
                                  || (!u_clocks__u_rst_fab_sync__stage1_n && word_apart == 32'd0));
            if (ref__u_rx_fifo__out_valid) begin
                early_equal : assert (ref__u_rx_fifo__fab_rx_data == mut__u_rx_fifo__fab_rx_data);
            end
        end

        // FIFO counts
        if (settled) begin
            entry_counted : assert (ref__u_rx_fifo__write_entry == {1'b0, ref__u_rx_fifo__commit_count[1:0]});
            entries_held  : assert (stored_entries <= 4'd4);
            if (ref__u_rx_fifo__entry_ok) begin
                entry_free : assert (stored_entries < 4'd4);
            end
            read_counted  : assert (ref__u_rx_fifo__read_entry_select == (4'd1 << read_entry));
            word_one_hot  : assert ($onehot(ref__u_rx_fifo__read_word_select));
            if (ref__u_rx_fifo__out_valid || !ref__u_rx_fifo__read_word_select[0]) begin
                shown_held : assert (stored_entries != 4'd0);
            end
            if (ref__u_rx_fifo__out_last) begin
                last_shown : assert (ref__u_rx_fifo__out_valid && ref__u_rx_fifo__read_word_select[0]);
            end
        end

        if (u_clocks__lnk_reset_seen) begin
            // check stage against its write stage
            if (ref__u_rx_check__wr_stage_valid) begin
                stage_follows : assert (ref__u_rx_check__beat_count == ref__u_rx_check__rxf_wr_beat + 4'd1);
            end
            if (ref__u_rx_check__writing) begin
                writing_flit  : assert (ref__u_rx_check__beat_count != 4'd0 && ref__u_rx_check__accept
                                        && ref__u_rx_check__flit_data && ref__u_rx_check__wr_stage_valid);
            end
            if (ref__u_rx_check__beat_count != 4'd0 && ref__u_rx_check__accept && ref__u_rx_check__flit_data) begin
                data_written  : assert (ref__u_rx_check__writing);
            end
            if (ref__u_rx_check__verdict_end || ref__u_rx_check__verdict_drop) begin
                verdict_idle  : assert (!ref__u_rx_check__writing);
            end
            if ((ref__u_rx_check__rxf_commit || ref__u_rx_check__rxf_drop) && ref__u_rx_check__writing) begin
                verdict_next  : assert (ref__u_rx_check__beat_count == 4'd1);
            end
            if (ref__u_rx_check__writing && ref__u_rx_check__beat_count > 4'd1) begin
                writing_fifo  : assert (ref__u_rx_fifo__receiving);
            end
            if (ref__u_rx_check__writing && ref__u_rx_check__beat_count > 4'd2) begin
                writing_space : assert (ref__u_rx_check__entry_ok == ref__u_rx_fifo__entry_ok);
            end
            if (ref__u_rx_check__verdict_end && ref__u_rx_check__verdict_good && ref__u_rx_check__accept
                && ref__u_rx_check__flit_data) begin
                verdict_last  : assert (ref__u_rx_check__wr_stage_valid && ref__u_rx_check__rxf_wr_beat == 4'd15
                                        && ref__u_rx_fifo__receiving
                                        && ref__u_rx_check__entry_ok == ref__u_rx_fifo__entry_ok);
            end

            // widening register
            if (ref__u_rx_fifo__word_new) begin
                word_spaced : assert (!ref__u_rx_fifo__word_old
                                      && !(ref__u_rx_check__wr_stage_valid && ref__u_rx_check__rxf_wr_beat[0]));
            end

            // flit in progress
            if (settled && !ref__u_rx_check__fab_reset_seen
                && ((ref__u_rx_check__writing && ref__u_rx_check__beat_count > 4'd1)
                    || (ref__u_rx_check__verdict_end && ref__u_rx_check__verdict_good && ref__u_rx_check__accept
                        && ref__u_rx_check__flit_data))) begin
                flit_followed : assert (flit_clean);
            end
            if (tracked && ref__u_rx_check__wr_stage_valid && ref__u_rx_check__rxf_wr_beat != 4'd0) begin
                slots_issued : assert (issued == issued_before);
            end
            if (settled && ref__u_rx_check__rxf_commit && ref__u_rx_fifo__entry_ok) begin
                commit_whole : assert (tracked && issued == 8'hFF && ref__u_rx_fifo__word_slot == 3'd7
                                       && ref__u_rx_fifo__word_entry == ref__u_rx_fifo__write_entry
                                       && ref__u_rx_fifo__word_new);
            end

            // last word of an entry
            if (ref__u_rx_fifo__word_entry[2] == 1'b0 && word_guarded[pending_index] && landed) begin
                landed_word : assert (pending_word == ref__u_rx_fifo__word_data);
            end
            if (settled && ref__u_rx_fifo__word_entry[2] == 1'b0 && stored_mask[ref__u_rx_fifo__word_entry[1:0]] && !landed) begin
                landing_unread : assert (ref__u_rx_fifo__word_entry[2] == 1'b0 && ref__u_rx_fifo__word_slot == 3'd7
                                         && (!ref__u_rx_fifo__read_entry_select[ref__u_rx_fifo__word_entry[1:0]]
                                             || ref__u_rx_fifo__read_word_select[0]));
            end

            // differences between the copies
            words_apart : assert ((word_apart & word_guarded & ~word_pending) == 32'd0);
            if (fifo_clean && ref__u_rx_fifo__out_valid) begin
                loaded_equal : assert (ref__u_rx_fifo__fab_rx_data == mut__u_rx_fifo__fab_rx_data);
            end
        end
    end

endmodule
