// ============================================================================
// strength_30.sv : relational invariants for credit mutant 30
// ============================================================================

module mutant_strength (
    input  logic       u_clocks__lnk_reset_seen,
    input  logic       u_clocks__released,
    input  logic       ref__link_up,
    input  logic [1:0] ref__up_age,
    input  logic       ref__credit_since_up,
    input  logic       ref__fresh,
    input  logic       ref__fresh_settled,
    input  logic [7:0] ref__base,
    input  logic [7:0] mut__base,
    input  logic [7:0] ref__limit,
    input  logic [7:0] mut__limit,
    input  logic       ref__credit_ok,
    input  logic       mut__credit_ok,
    input  logic [7:0] ref__credit_margin,
    input  logic [7:0] mut__credit_margin
);

    // Only bit 6 differs, and only outside the one cycle that takes the
    // base. A message is decoded at most once per clk_sb period, so the
    // CREDIT after the INIT answer that allows UP meets up_age 2 or later.
    // Before the first lnk reset the base may take the forced bit, and the
    // limit follows it until fresh_settled has been cleared.
    always @* begin
        reset_before_check : assert (!u_clocks__released || u_clocks__lnk_reset_seen);
        margin_rest_equal : assert ({ref__credit_margin[7], ref__credit_margin[5:0]} == {mut__credit_margin[7], mut__credit_margin[5:0]});
        if (u_clocks__lnk_reset_seen) begin
            base_equal        : assert (ref__base == mut__base);
            credit_ok_equal   : assert (ref__credit_ok == mut__credit_ok);
            if (ref__fresh_settled) begin
                limit_equal   : assert (ref__limit == mut__limit);
            end
            if (ref__link_up && ref__credit_since_up && !ref__fresh) begin
                base_cycle    : assert (ref__up_age == 2'd3);
                margin_equal  : assert (ref__credit_margin == mut__credit_margin);
            end
        end
    end

endmodule
