// ============================================================================
// strength_21.sv : relational invariants for receive mutant 21
// ============================================================================

module mutant_strength (
    input  logic       u_clocks__lnk_reset_seen,
    input  logic       u_clocks__released,

    input  logic       ref__u_rx_check__writing,
    input  logic       ref__u_rx_check__wr_stage_valid,
    input  logic [3:0] ref__u_rx_check__rxf_wr_beat,
    input  logic [3:0] ref__u_rx_check__beat_count,
    input  logic       ref__u_rx_check__rxf_commit,
    input  logic       ref__u_rx_check__verdict_end,
    input  logic       ref__u_rx_check__verdict_good,
    input  logic       ref__u_rx_check__accept,
    input  logic       ref__u_rx_check__flit_data,

    input  logic       ref__u_rx_check__verdict_drop,
    input  logic       mut__u_rx_check__verdict_drop,
    input  logic       ref__u_rx_check__rxf_drop,
    input  logic       mut__u_rx_check__rxf_drop,
    input  logic       ref__u_rx_fifo__receiving,
    input  logic       mut__u_rx_fifo__receiving,
    input  logic       ref__u_rx_fifo__entry_ok,
    input  logic       mut__u_rx_fifo__entry_ok
);

    // The copies are tied again in the step in which the lnk reset first
    // acts, so the power-up run before it leaves no difference behind
    logic lnk_reset_before = 1'b0;
    (* keep *) logic tie_now;

    always @($global_clock) begin
        lnk_reset_before <= u_clocks__lnk_reset_seen;
    end

    assign tie_now = u_clocks__lnk_reset_seen && !lnk_reset_before;

    // Nothing but a beat 0 can reach the FIFO before its next flit starts
    logic beat_0_next;

    assign beat_0_next = !(ref__u_rx_check__wr_stage_valid && ref__u_rx_check__rxf_wr_beat != 4'd0)
                      && (!ref__u_rx_check__writing || ref__u_rx_check__wr_stage_valid)
                      && !ref__u_rx_check__rxf_commit
                      && !(ref__u_rx_check__verdict_end && ref__u_rx_check__verdict_good && ref__u_rx_check__accept
                           && ref__u_rx_check__flit_data);

    always @* begin
        reset_before_check : assert (!u_clocks__released || u_clocks__lnk_reset_seen);
        if (u_clocks__lnk_reset_seen) begin
            if (ref__u_rx_check__beat_count != 4'd0 && ref__u_rx_check__accept && ref__u_rx_check__flit_data) begin
                data_written : assert (ref__u_rx_check__writing);
            end
            if (ref__u_rx_check__verdict_drop != mut__u_rx_check__verdict_drop) begin
                abandon_apart : assert (beat_0_next);
            end
            if (ref__u_rx_check__rxf_drop != mut__u_rx_check__rxf_drop) begin
                drop_apart    : assert (beat_0_next);
            end
            if ((ref__u_rx_fifo__receiving != mut__u_rx_fifo__receiving) || (ref__u_rx_fifo__entry_ok != mut__u_rx_fifo__entry_ok)) begin
                fifo_apart    : assert (beat_0_next);
            end
        end
    end

endmodule
