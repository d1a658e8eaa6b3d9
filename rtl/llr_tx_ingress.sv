// ============================================================================
// llr_tx_ingress.sv : fabric flit buffer and 2:1 narrowing
// ============================================================================

module llr_tx_ingress (
    input  logic         clk_lnk,
    input  logic         clk_fab,
    input  logic         rst_lnk_sync,
    input  logic         rst_fab_sync,
    input  logic         rst_fab_async_n,
    input  logic         scan_mode,
    input  logic         cfg_enable,

    input  logic [255:0] fab_tx_data,
    input  logic         fab_tx_valid,
    output logic         fab_tx_ready,

    output logic         ing_valid,
    output logic [127:0] ing_beat,
    input  logic [3:0]   fr_beat,
    input  logic         fr_take
);

    // Word counts run modulo 16 as {flit parity, word}. The fabric side
    // counts words captured and words written to slots, the link side
    // counts slots given back.
    logic [3:0]   fill_count;
    logic [3:0]   slot_count;
    logic [3:0]   release_count;
    logic         head_parity;
    logic         in_flit;

    // ========================================================================
    // Framer progress (clk_lnk)
    // ========================================================================

    logic         take_first;
    logic         take_last;
    logic         take_even;

    assign take_first = fr_take && (fr_beat == 4'd0);
    assign take_last  = fr_take && (fr_beat == 4'd15);
    assign take_even  = fr_take && !fr_beat[0];

    // A slot is given back when its even beat is taken, because the odd beat
    // always follows in the next cycle. The clk_fab side samples the count
    // one edge later, so no slot is written before its odd beat has been read.
    always_ff @(posedge clk_lnk) begin
        if (rst_fab_sync && !in_flit) begin
            release_count <= 4'd0;
            head_parity   <= 1'b0;
        end else if (rst_lnk_sync) begin
            if (in_flit) begin
                release_count <= {~head_parity, 3'd0};
                head_parity   <= ~head_parity;
            end
        end else begin
            release_count <= release_count + {3'd0, take_even};
            head_parity   <= head_parity ^ take_last;
        end
    end

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync) begin
            in_flit <= 1'b0;
        end else begin
            in_flit <= (in_flit || take_first) && !take_last;
        end
    end

    // ========================================================================
    // Head flit to the framer
    // ========================================================================

    logic [3:0]   held_words;
    logic [15:0]  beat_select;
    logic [127:0] slot_half [16];

    // A flit is offered only once its last word has left the capture
    // register for its slot, one clk_fab edge after it was captured. By then
    // rst_fab_sync covers the capture edge, so a word taken while
    // rst_fab_async_n already held fab_tx_ready low never completes a flit.
    assign held_words = slot_count - release_count;
    assign ing_valid  = held_words[3] && !in_flit && !rst_fab_sync;

    // The beat shown is kept in a one-hot register that follows fr_take,
    // so the 16:1 select does not wait for fr_beat from the framer.
    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync) begin
            beat_select <= 16'd1;
        end else if (fr_take) begin
            beat_select <= {beat_select[14:0], beat_select[15]};
        end
    end

    always_comb begin
        ing_beat = '0;
        for (int half = 0; half < 16; half++) begin
            ing_beat = ing_beat | (slot_half[half] & {128{beat_select[half]}});
        end
    end

    // ========================================================================
    // Fabric handshake (clk_fab)
    // ========================================================================

    logic         ready_q;
    logic         accept;
    logic         move;
    logic         flit_start;
    logic         ready_next;
    logic [3:0]   captured_words;
    logic [3:0]   fill_next;
    logic [3:0]   slot_next;
    logic [3:0]   held_next;
    logic [3:0]   restart_count;

    assign accept         = fab_tx_valid && ready_q && !rst_fab_sync;
    assign captured_words = fill_count - slot_count;
    assign move           = (captured_words != 4'd0) && (held_words < 4'd8) && !rst_fab_sync;
    assign fill_next      = fill_count + {3'd0, accept};
    assign slot_next      = slot_count + {3'd0, move};
    assign held_next      = fill_next - release_count;
    assign flit_start     = (fill_next[2:0] == 3'd0);

    // Ready needs a place for one more word at the next edge, out of eight
    // slots and two capture words. The second capture word holds word 1 of
    // the next flit, whose ready is set before the framer can start the head
    // flit, so the fabric keeps one word a cycle through back-to-back flits.
    // While the port is disabled no word 0 moves, so the framer sends every
    // flit held here, and the slots it frees let a begun flit complete.
    assign ready_next = (held_next <= 4'd9) && (cfg_enable || !flit_start);

    // A fabric reset keeps only the flit being sent
    assign restart_count = in_flit ? {~head_parity, 3'd0} : 4'd0;

    always_ff @(posedge clk_fab) begin
        if (rst_fab_sync) begin
            fill_count <= restart_count;
            slot_count <= restart_count;
            ready_q    <= 1'b0;
        end else begin
            fill_count <= fill_next;
            slot_count <= slot_next;
            ready_q    <= ready_next;
        end
    end

    assign fab_tx_ready = ready_q && rst_fab_async_n;

    // ========================================================================
    // Capture register and word slots
    // ========================================================================

    logic [255:0] cap_word [2];
    logic [255:0] move_word;
    logic [7:0]   slot_write;

    // Word w is captured in entry w[0]
    for (genvar entry = 0; entry < 2; entry++) begin : g_cap
        logic         cap_clk;
        logic [255:0] entry_word;

        llr_cg u_cap_cg (
            .clk         (clk_fab),
            .enable      (accept && (fill_count[0] == 1'(entry))),
            .test_enable (scan_mode),
            .gated_clk   (cap_clk)
        );

        always_ff @(posedge cap_clk) begin
            entry_word <= fab_tx_data;
        end

        assign cap_word[entry] = entry_word;
    end

    assign move_word = cap_word[slot_count[0]];

    always_comb begin
        for (int slot = 0; slot < 8; slot++) begin
            slot_write[slot] = move && (slot_count[2:0] == 3'(slot));
        end
    end

    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
        logic         slot_clk;
        logic [255:0] slot_word;

        llr_cg u_slot_cg (
            .clk         (clk_fab),
            .enable      (slot_write[slot]),
            .test_enable (scan_mode),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            slot_word <= move_word;
        end

        assign slot_half[2*slot]   = slot_word[127:0];
        assign slot_half[2*slot+1] = slot_word[255:128];
    end

    // ========================================================================
    // Checks
    // ========================================================================

`ifndef SYNTHESIS

    // The checks start once reset has acted, since a random start state
    // before it is no fault
    logic fab_checks_armed = 1'b0;
    logic lnk_checks_armed = 1'b0;

    always_ff @(posedge clk_fab) begin
        if (rst_fab_sync) begin
            fab_checks_armed <= 1'b1;
        end
    end

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync) begin
            lnk_checks_armed <= 1'b1;
        end
    end

    always_ff @(posedge clk_fab) begin
        if (fab_checks_armed && !rst_fab_sync) begin
            capture_overrun : assert (!accept || captured_words < 4'd2 || move);
        end
    end

    always_ff @(posedge clk_lnk) begin
        if (lnk_checks_armed && !rst_lnk_sync) begin
            start_without_flit : assert (!fr_take || in_flit || (fr_beat == 4'd0 && ing_valid));
            flit_interrupted   : assert (!in_flit || (fr_take && fr_beat != 4'd0));
            beat_out_of_order  : assert (!fr_take || beat_select[fr_beat]);
        end
    end

`endif

endmodule
