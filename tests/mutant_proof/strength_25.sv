// ============================================================================
// strength_25.sv : relational invariants for credit mutant 25
// ============================================================================

module mutant_strength (
    input  logic       u_clocks__lnk_reset_seen,
    input  logic       u_clocks__released,
    input  logic       ref__link_up,
    input  logic       ref__link_init,
    input  logic       ref__seen,
    input  logic       ref__got_done,
    input  logic       ref__fresh,
    input  logic       ref__fresh_settled,

    input  logic       ref__credit_since_up,
    input  logic       mut__credit_since_up,
    input  logic [7:0] ref__credit_margin,
    input  logic [7:0] mut__credit_margin,
    input  logic [7:0] ref__partner_freed,
    input  logic [7:0] mut__partner_freed,
    input  logic [7:0] ref__limit,
    input  logic [7:0] mut__limit,
    input  logic [1:0] ref__echo,
    input  logic [1:0] mut__echo,
    input  logic       ref__partner_lost,
    input  logic       mut__partner_lost,
    input  logic [1:0] ref__partner_phase,
    input  logic [1:0] mut__partner_phase,
    input  logic [7:0] ref__partner_expected,
    input  logic [7:0] mut__partner_expected,
    input  logic       ref__answer_toggle,
    input  logic       mut__answer_toggle,
    input  logic       ref__answer_done,
    input  logic       mut__answer_done
);

    // A power-up state with sb_in_reset and link_up both set lets the mutant
    // take a CREDIT that clears seq_lost, and the INIT word loaded from it
    // stays in sb_tx_msg, which no reset clears. The copies are therefore
    // tied again in the step in which the lnk reset first acts.
    logic lnk_reset_before = 1'b0;
    (* keep *) logic tie_now;

    always @($global_clock) begin
        lnk_reset_before <= u_clocks__lnk_reset_seen;
    end

    assign tie_now = u_clocks__lnk_reset_seen && !lnk_reset_before;

    // Messages let through in sb_in_reset take the link down with them, so
    // what they write is equal again wherever the link state reads it
    always @* begin
        reset_before_check : assert (!u_clocks__released || u_clocks__lnk_reset_seen);
        if (u_clocks__lnk_reset_seen) begin
            if (ref__link_up) begin
                credit_seen_equal  : assert (ref__credit_since_up == mut__credit_since_up);
                phase_up_equal     : assert (ref__partner_phase == mut__partner_phase);
                answer_equal       : assert ((ref__answer_toggle ^ ref__answer_done) == (mut__answer_toggle ^ mut__answer_done));
            end
            if (ref__link_up && ref__credit_since_up) begin
                margin_equal       : assert (ref__credit_margin == mut__credit_margin);
                freed_equal        : assert (ref__partner_freed == mut__partner_freed);
            end
            if (ref__link_up && ref__fresh) begin
                freed_fresh_equal  : assert (ref__partner_freed == mut__partner_freed);
            end
            if (ref__fresh_settled) begin
                limit_equal        : assert (ref__limit == mut__limit);
            end
            if (ref__seen) begin
                echo_equal         : assert (ref__echo == mut__echo);
            end
            if (ref__link_init) begin
                lost_equal         : assert (ref__partner_lost == mut__partner_lost);
            end
            if (ref__got_done) begin
                phase_done_equal   : assert (ref__partner_phase == mut__partner_phase);
                expected_equal     : assert (ref__partner_expected == mut__partner_expected);
            end
        end
    end

endmodule
