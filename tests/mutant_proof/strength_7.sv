// ============================================================================
// strength_7.sv : relational invariants for ingress mutant 7
// ============================================================================

module mutant_strength (
    input  logic         u_clocks__lnk_reset_seen,
    input  logic         u_clocks__fab_reset_seen,
    input  logic         u_clocks__released,
    input  logic         clk_fab,
    input  logic         ref__rst_fab_sync,

    input  logic         framer_busy,
    input  logic [3:0]   framer_next,
    input  logic         ref__in_flit,
    input  logic         ref__head_parity,
    input  logic [3:0]   ref__held_words,
    input  logic [3:0]   ref__captured_words,
    input  logic [3:0]   ref__release_count,
    input  logic [3:0]   ref__slot_count,
    input  logic [3:0]   ref__fill_count,
    input  logic         ref__ready_q,
    input  logic [15:0]  ref__beat_select,
    input  logic [255:0] ref__g_slot_at_7__slot_word,
    input  logic [255:0] mut__g_slot_at_7__slot_word
);

    // The copies are tied again in the step by which a fab reset has acted
    // after the lnk reset. No flit can start before it, so that reset
    // clears release_count as well.
    logic      reset_before = 1'b0;
    (* keep *) logic reset_seen;
    (* keep *) logic tie_now;

    assign reset_seen = u_clocks__lnk_reset_seen && u_clocks__fab_reset_seen;

    always @($global_clock) begin
        reset_before <= reset_seen;
    end

    assign tie_now = reset_seen && !reset_before;

    // ========================================================================
    // Slot counts against the framer
    // ========================================================================

    logic [3:0] released_in_flit;
    logic [4:0] flit_words;
    logic [3:0] release_expected;
    logic [3:0] words_in_unit;

    assign released_in_flit = framer_busy ? 4'((5'(framer_next) + 5'd1) >> 1) : 4'd0;
    assign flit_words       = 5'(ref__held_words) + 5'(released_in_flit);
    assign release_expected = {ref__head_parity, 3'd0} + released_in_flit;
    assign words_in_unit    = ref__fill_count - ref__release_count;

    // A fab reset with no flit in progress clears release_count at clk_lnk
    // edges and the slot counts at clk_fab edges, so the counts agree again
    // only once it ends
    logic settled;

    assign settled = !ref__rst_fab_sync || framer_busy;

    // Framer beat at the last clk_fab edge
    logic       edge_busy;
    logic [3:0] edge_next;

    always_ff @(posedge clk_fab) begin
        edge_busy <= framer_busy;
        edge_next <= framer_next;
    end

    // ========================================================================
    // Slot 7
    // ========================================================================

    // Slot 7 may differ only while it holds no word and beat 15 is not
    // next, so a move writes it in both copies before it is read again.
    // With all eight slots held and slot 7 next to write, the mutant writes
    // it at the next clk_fab edge, which must not come before beat 15.
    logic [2:0] slot_7_offset;
    logic       slot_7_held;
    logic       slot_7_next;

    assign slot_7_offset = 3'd7 - ref__release_count[2:0];
    assign slot_7_held   = {1'b0, slot_7_offset} < ref__held_words;
    assign slot_7_next   = (ref__slot_count[2:0] == 3'd7) && (ref__held_words == 4'd8);

    always @* begin
        reset_before_check : assert (!u_clocks__released || reset_seen);
        fab_after_lnk      : assert (!u_clocks__fab_reset_seen || u_clocks__lnk_reset_seen);
        if (u_clocks__lnk_reset_seen && !u_clocks__fab_reset_seen) begin
            idle_before_fab : assert (!framer_busy);
        end
        if (u_clocks__lnk_reset_seen) begin
            flit_framed : assert (ref__in_flit == framer_busy);
            if (framer_busy) begin
                select_next : assert (ref__beat_select == (16'd1 << framer_next));
            end else begin
                select_home : assert (ref__beat_select == 16'd1);
            end
        end
        if (reset_seen && settled) begin
            words_held       : assert (ref__held_words <= 4'd8);
            words_captured   : assert (ref__captured_words <= 4'd2);
            words_in_unit_ok : assert (words_in_unit <= 4'd10);
            if (ref__ready_q) begin
                ready_room : assert (words_in_unit <= 4'd9);
            end
            release_tracked  : assert (ref__release_count == release_expected);
            if (framer_busy) begin
                flit_in_slots : assert (flit_words >= 5'd8);
            end
            if (slot_7_next) begin
                slot_7_late : assert (framer_busy && framer_next == 4'd14 && edge_busy && edge_next == 4'd13);
            end
            if (ref__g_slot_at_7__slot_word != mut__g_slot_at_7__slot_word) begin
                slot_7_apart : assert (!slot_7_held && !(framer_busy && framer_next == 4'd15));
            end
        end
    end

endmodule
