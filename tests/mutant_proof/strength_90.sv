// ============================================================================
// strength_90.sv : relational invariants for FIFO mutant 90
// ============================================================================

module mutant_strength (
    input  logic         u_clocks__lnk_reset_seen,
    input  logic         u_clocks__released,

    input  logic         ref__u_rx_fifo__out_valid,
    input  logic [255:0] ref__u_rx_fifo__fab_rx_data,
    input  logic [255:0] mut__u_rx_fifo__fab_rx_data
);

    // The copies are tied again in the step in which the lnk reset first
    // acts, so the power-up run before it leaves no difference behind
    logic lnk_reset_before = 1'b0;
    (* keep *) logic tie_now;

    always @($global_clock) begin
        lnk_reset_before <= u_clocks__lnk_reset_seen;
    end

    assign tie_now = u_clocks__lnk_reset_seen && !lnk_reset_before;

    // Stores may differ anywhere; only a loaded word is compared
    always @* begin
        reset_before_check : assert (!u_clocks__released || u_clocks__lnk_reset_seen);
        if (u_clocks__lnk_reset_seen && ref__u_rx_fifo__out_valid) begin
            loaded_equal : assert (ref__u_rx_fifo__fab_rx_data == mut__u_rx_fifo__fab_rx_data);
        end
    end

endmodule
