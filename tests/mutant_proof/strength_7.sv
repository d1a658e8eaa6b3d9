// ============================================================================
// strength_7.sv : relational invariants for ingress mutant 7
// ============================================================================

module mutant_strength (
    input  logic         u_clocks__lnk_reset_seen,
    input  logic         clk_fab,
    input  logic         ref__rst_fab_sync,
    input  logic         u_clocks__released,

    input  logic         framer_busy,
    input  logic [3:0]   framer_next,
    input  logic         ref__in_flit,
    input  logic [3:0]   ref__held_words,
    input  logic [3:0]   ref__captured_words,
    input  logic [3:0]   ref__release_count,
    input  logic [15:0]  ref__beat_select,
    input  logic [255:0] ref__g_slot_at_7__slot_word,
    input  logic [255:0] mut__g_slot_at_7__slot_word
);

    // The copies are tied again in the step by which the fab reset has
    // acted with no flit in progress after the lnk reset. A fab reset during
    // a power-up in_flit keeps the power-up release_count.
    logic      fab_reset_clean = 1'b0;
    logic      reset_before = 1'b0;
    (* keep *) logic reset_seen;
    (* keep *) logic tie_now;

    always_ff @(posedge clk_fab) begin
        fab_reset_clean <= fab_reset_clean || (u_clocks__lnk_reset_seen && ref__rst_fab_sync && !ref__in_flit);
    end

    assign reset_seen = u_clocks__lnk_reset_seen && fab_reset_clean;

    always @($global_clock) begin
        reset_before <= reset_seen;
    end

    assign tie_now = reset_seen && !reset_before;

    // Slot 7 may differ only while it holds no word and beat 15 is not
    // shown, so a move writes it in both copies before it is read again
    logic [2:0] slot_7_offset;
    logic       slot_7_held;

    assign slot_7_offset = 3'd7 - ref__release_count[2:0];
    assign slot_7_held   = {1'b0, slot_7_offset} < ref__held_words;

    always @* begin
        reset_before_check : assert (!u_clocks__released || reset_seen);
        if (u_clocks__lnk_reset_seen) begin
            flit_framed : assert (ref__in_flit == framer_busy);
            if (framer_busy) begin
                select_next : assert (ref__beat_select == (16'd1 << framer_next));
            end else begin
                select_home : assert (ref__beat_select == 16'd1);
            end
        end
        if (reset_seen) begin
            words_held     : assert (ref__held_words <= 4'd8);
            words_captured : assert (ref__captured_words <= 4'd2);
            if (ref__g_slot_at_7__slot_word != mut__g_slot_at_7__slot_word) begin
                slot_7_apart : assert (!slot_7_held && !(framer_busy && framer_next == 4'd15));
            end
        end
    end

endmodule
