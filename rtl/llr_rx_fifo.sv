// ============================================================================
// llr_rx_fifo.sv : elastic receive FIFO of whole flits
// ============================================================================

module llr_rx_fifo #(
    parameter int RX_FIFO_FLITS = 4
) (
    input  logic         clk_lnk,
    input  logic         clk_fab,
    input  logic         rst_lnk_sync,
    input  logic         rst_fab_sync,
    input  logic         rst_fab_async_n,
    input  logic         scan_mode,

    input  logic         rxf_wr_en,
    input  logic [3:0]   rxf_wr_beat,
    input  logic [127:0] rxf_wr_data,
    input  logic         rxf_commit,
    input  logic         rxf_drop,
    input  logic         rxf_discarded,
    output logic         rxf_space,
    output logic         rxf_fab_in_reset,
    output logic [7:0]   rxf_freed_count,
    output logic [3:0]   rxf_free_entries,

    output logic [255:0] fab_rx_data,
    output logic         fab_rx_valid,
    input  logic         fab_rx_ready
);

    localparam int          ENTRIES     = RX_FIFO_FLITS;
    localparam int          WORDS       = ENTRIES * 8;
    localparam logic [2:0]  LAST_ENTRY  = 3'(ENTRIES - 1);
    localparam logic [3:0]  ENTRY_COUNT = 4'(ENTRIES);

    // Entries are committed in ring order. commit_count runs on clk_lnk and
    // done_count (entries fully delivered or cleared) on clk_fab, both modulo 16.
    logic [3:0]   commit_count;
    logic [3:0]   done_count;
    logic [3:0]   done_seen;
    logic [2:0]   write_entry;
    logic         entry_ok;
    logic         fab_in_reset;

    // ========================================================================
    // Widening (clk_lnk)
    // ========================================================================

    logic         beat_low;
    logic         beat_high;
    logic         low_clk;
    logic         word_clk;
    logic [127:0] low_half;
    logic [255:0] word_data;
    logic [2:0]   word_slot;
    logic [2:0]   word_entry;
    logic         word_toggle;
    logic         store_toggle;
    logic         word_offer;

    assign beat_low  = rxf_wr_en && !rxf_wr_beat[0] && !rst_lnk_sync;
    assign beat_high = rxf_wr_en && rxf_wr_beat[0] && entry_ok && !rst_lnk_sync;

    llr_cg u_low_cg (
        .clk         (clk_lnk),
        .enable      (beat_low),
        .test_enable (scan_mode),
        .gated_clk   (low_clk)
    );

    always_ff @(posedge low_clk) begin
        low_half <= rxf_wr_data;
    end

    llr_cg u_word_cg (
        .clk         (clk_lnk),
        .enable      (beat_high),
        .test_enable (scan_mode),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word_data  <= {rxf_wr_data, low_half};
        word_slot  <= rxf_wr_beat[3:1];
        word_entry <= write_entry;
    end

    // A word stays offered until a clk_fab edge has written it, and
    // rst_lnk_n leaves the offer alone. The top can stop the divided clocks
    // one clk_lnk edge before this partition's reset acts, with the last
    // word of a committed flit still unwritten.
    always_ff @(posedge clk_lnk) begin
        if (fab_in_reset) begin
            word_toggle <= 1'b0;
        end else if (beat_high) begin
            word_toggle <= !word_toggle;
        end
    end

    always_ff @(posedge clk_fab) begin
        store_toggle <= word_toggle;
    end

    assign word_offer = word_toggle != store_toggle;

    // ========================================================================
    // Commit and free accounting (clk_lnk)
    // ========================================================================

    logic         starting;
    logic         verdict;
    logic         commit_ok;
    logic         discarded;
    logic         receiving;
    logic         receiving_next;
    logic         space_next;
    logic [3:0]   occupied;
    logic [3:0]   commit_next;
    logic [3:0]   done_next;
    logic [3:0]   freed_step;
    logic [2:0]   entry_next;
    logic [7:0]   freed_count;
    logic [3:0]   free_entries;

    assign starting  = rxf_wr_en && (rxf_wr_beat == 4'd0) && !rst_lnk_sync;
    assign verdict   = (rxf_commit || rxf_drop) && !rst_lnk_sync;
    assign commit_ok = rxf_commit && entry_ok && !rst_lnk_sync;
    assign discarded = rxf_discarded && !rst_lnk_sync;
    assign occupied  = commit_count - done_seen;

    // While the fabric side is in reset every committed entry counts as
    // freed at once and both counts restart from zero. A commit in that
    // window stores nothing and counts as a discard.
    always_comb begin
        if (fab_in_reset) begin
            commit_next = 4'd0;
            done_next   = 4'd0;
            entry_next  = 3'd0;
            freed_step  = occupied + {3'd0, commit_ok} + {3'd0, discarded};
        end else begin
            commit_next = commit_count + {3'd0, commit_ok};
            done_next   = done_count;
            entry_next  = write_entry;
            freed_step  = (done_count - done_seen) + {3'd0, discarded};
            if (commit_ok) begin
                entry_next = (write_entry == LAST_ENTRY) ? 3'd0 : write_entry + 3'd1;
            end
        end
    end

    assign space_next = ((commit_next - done_next) < ENTRY_COUNT);

    always_comb begin
        if (starting) begin
            receiving_next = 1'b1;
        end else if (verdict || rst_lnk_sync) begin
            receiving_next = 1'b0;
        end else begin
            receiving_next = receiving;
        end
    end

    always_ff @(posedge clk_lnk) begin
        fab_in_reset <= rst_fab_sync;
        commit_count <= commit_next;
        done_seen    <= done_next;
        free_entries <= ENTRY_COUNT - (commit_next - done_next);
        write_entry  <= entry_next;
        receiving    <= receiving_next;
    end

    // Space is judged at beat 0 and then held for the flit, so a flit that
    // found no entry stays refused even if one frees before its verdict.
    always_ff @(posedge clk_lnk) begin
        if (starting || !receiving_next) begin
            entry_ok <= space_next;
        end
    end

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync) begin
            freed_count <= 8'd0;
        end else begin
            freed_count <= freed_count + {4'd0, freed_step};
        end
    end

    assign rxf_space        = entry_ok;
    assign rxf_fab_in_reset = fab_in_reset;
    assign rxf_freed_count  = freed_count;
    assign rxf_free_entries = free_entries;

    // ========================================================================
    // Entry storage (clk_fab)
    // ========================================================================

    logic [WORDS-1:0] word_write;
    logic [255:0]     stored_word [WORDS];

    always_comb begin
        for (int entry = 0; entry < ENTRIES; entry++) begin
            for (int word = 0; word < 8; word++) begin
                word_write[entry*8+word] = word_offer && (word_entry == 3'(entry)) && (word_slot == 3'(word));
            end
        end
    end

    for (genvar index = 0; index < WORDS; index++) begin : g_word
        logic         store_clk;
        logic [255:0] store;

        llr_cg u_store_cg (
            .clk         (clk_fab),
            .enable      (word_write[index]),
            .test_enable (scan_mode),
            .gated_clk   (store_clk)
        );

        always_ff @(posedge store_clk) begin
            store <= word_data;
        end

        assign stored_word[index] = store;
    end

    // ========================================================================
    // Read side (clk_fab)
    // ========================================================================

    logic [ENTRIES-1:0] read_entry_select;
    logic [7:0]         read_word_select;
    logic [3:0]         stored_entries;
    logic [255:0]       read_word;
    logic               out_valid;
    logic               out_last;
    logic               out_clk;
    logic               consume;
    logic               load;

    assign consume        = out_valid && fab_rx_ready;
    assign stored_entries = commit_count - done_count;
    assign load           = (stored_entries > {3'd0, out_last}) && (!out_valid || fab_rx_ready) && !rst_fab_sync;

    always_ff @(posedge clk_fab) begin
        if (rst_fab_sync) begin
            done_count     <= 4'd0;
            read_entry_select <= ENTRIES'(1);
            read_word_select  <= 8'd1;
            out_valid      <= 1'b0;
            out_last       <= 1'b0;
        end else begin
            done_count <= done_count + {3'd0, consume && out_last};
            out_valid  <= load || (out_valid && !fab_rx_ready);
            if (load) begin
                out_last      <= read_word_select[7];
                read_word_select <= {read_word_select[6:0], read_word_select[7]};
            end else if (consume) begin
                out_last      <= 1'b0;
            end
            if (load && read_word_select[7]) begin
                read_entry_select <= {read_entry_select[ENTRIES-2:0], read_entry_select[ENTRIES-1]};
            end
        end
    end

    // One-hot AND-OR select, then the clk_fab output register
    always_comb begin
        read_word = '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            for (int word = 0; word < 8; word++) begin
                read_word = read_word | (stored_word[entry*8+word] & {256{read_entry_select[entry] && read_word_select[word]}});
            end
        end
    end

    llr_cg u_out_cg (
        .clk         (clk_fab),
        .enable      (load),
        .test_enable (scan_mode),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
        fab_rx_data <= read_word;
    end

    assign fab_rx_valid = out_valid && rst_fab_async_n;

    // ========================================================================
    // Checks
    // ========================================================================

`ifndef SYNTHESIS

    // The checks start once reset has acted, since a random start state
    // before it is no fault
    logic lnk_checks_armed = 1'b0;
    logic fab_checks_armed = 1'b0;

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync) begin
            lnk_checks_armed <= 1'b1;
        end
    end

    always_ff @(posedge clk_fab) begin
        if (rst_fab_sync) begin
            fab_checks_armed <= 1'b1;
        end
    end

    always_ff @(posedge clk_lnk) begin
        if (lnk_checks_armed && !rst_lnk_sync) begin
            commit_without_space : assert (!rxf_commit || entry_ok);
            commit_and_discard   : assert (!(rxf_commit && rxf_discarded));
        end
    end

    always_ff @(posedge clk_fab) begin
        if (fab_checks_armed && !rst_fab_sync) begin
            entries_overfilled : assert (stored_entries <= ENTRY_COUNT);
        end
    end

`endif

endmodule
