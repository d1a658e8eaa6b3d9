// ============================================================================
// miter_ingress.sv : transmit ingress against a mutant copy
// ============================================================================

module mutant_miter (
    input  logic         rst_lnk_n,
    input  logic         rst_fab_n,
    input  logic         rst_sb_n,

    input  logic         cfg_enable,
    input  logic [1:0]   fab_tx_bits,
    input  logic         fab_tx_valid,
    input  logic         start_request
);

    logic clk_lnk;
    logic clk_fab;
    logic clk_sb;
    logic rst_lnk_sync;
    logic rst_lnk_async_n;
    logic rst_fab_sync;
    logic rst_fab_async_n;
    logic rst_sb_sync;
    logic rst_sb_async_n;
    logic checking;

    proof_clocks #(
        .FAB_AFTER_LNK (1'b1)
    ) u_clocks (
        .rst_lnk_n       (rst_lnk_n),
        .rst_fab_n       (rst_fab_n),
        .rst_sb_n        (rst_sb_n),
        .clk_lnk         (clk_lnk),
        .clk_fab         (clk_fab),
        .clk_sb          (clk_sb),
        .rst_lnk_sync    (rst_lnk_sync),
        .rst_lnk_async_n (rst_lnk_async_n),
        .rst_fab_sync    (rst_fab_sync),
        .rst_fab_async_n (rst_fab_async_n),
        .rst_sb_sync     (rst_sb_sync),
        .rst_sb_async_n  (rst_sb_async_n),
        .checking        (checking)
    );

    // Only bit 0 of each half of a word is free. Every bit of the word path
    // is the same slice of capture, slot and one-hot select, and no control
    // reads it, so an output difference in any bit shows in bit 0 as well.
    logic [255:0] fab_tx_data;

    assign fab_tx_data = {127'd0, fab_tx_bits[1], 127'd0, fab_tx_bits[0]};

    // ========================================================================
    // Framer side
    // ========================================================================

    // A flit starts only at beat 0 while the ingress offers it, and its 16
    // beats are then taken in consecutive cycles. rst_lnk_n alone cuts it.
    // No flit starts before the first reset of both domains has been
    // released, because the link is not UP until the INIT exchange that
    // follows rst_lnk_n, long after rst_fab_n has reached the ingress.
    logic       fr_take;
    logic [3:0] fr_beat;
    logic       framer_busy;
    logic [3:0] framer_next;

    assign fr_take = !rst_lnk_sync && (framer_busy || (start_request && ref_ing_valid && checking));
    assign fr_beat = framer_busy ? framer_next : 4'd0;

    always_ff @(posedge clk_lnk) begin
        if (rst_lnk_sync) begin
            framer_busy <= 1'b0;
            framer_next <= 4'd0;
        end else if (fr_take) begin
            framer_busy <= (fr_beat != 4'd15);
            framer_next <= fr_beat + 4'd1;
        end
    end

    // ========================================================================
    // Both copies
    // ========================================================================

    logic         ref_fab_tx_ready;
    logic         ref_ing_valid;
    logic [127:0] ref_ing_beat;

    logic         mut_fab_tx_ready;
    logic         mut_ing_valid;
    logic [127:0] mut_ing_beat;

    llr_tx_ingress u_ref (
        .clk_lnk         (clk_lnk),
        .clk_fab         (clk_fab),
        .rst_lnk_sync    (rst_lnk_sync),
        .rst_fab_sync    (rst_fab_sync),
        .rst_fab_async_n (rst_fab_async_n),
        .scan_mode       (1'b0),
        .fr_beat         (fr_beat),
        .fr_take         (fr_take),
        .cfg_enable      (cfg_enable),
        .fab_tx_data     (fab_tx_data),
        .fab_tx_valid    (fab_tx_valid),
        .fab_tx_ready    (ref_fab_tx_ready),
        .ing_valid       (ref_ing_valid),
        .ing_beat        (ref_ing_beat)
    );

    llr_tx_ingress_mut u_mut (
        .clk_lnk         (clk_lnk),
        .clk_fab         (clk_fab),
        .rst_lnk_sync    (rst_lnk_sync),
        .rst_fab_sync    (rst_fab_sync),
        .rst_fab_async_n (rst_fab_async_n),
        .scan_mode       (1'b0),
        .fr_beat         (fr_beat),
        .fr_take         (fr_take),
        .cfg_enable      (cfg_enable),
        .fab_tx_data     (fab_tx_data),
        .fab_tx_valid    (fab_tx_valid),
        .fab_tx_ready    (mut_fab_tx_ready),
        .ing_valid       (mut_ing_valid),
        .ing_beat        (mut_ing_beat)
    );

    // ========================================================================
    // Property
    // ========================================================================

    always @* begin
        if (checking) begin
            outputs_equal : assert ({ref_fab_tx_ready, ref_ing_valid, ref_ing_beat} == {mut_fab_tx_ready, mut_ing_valid, mut_ing_beat});
        end
    end

    // ========================================================================
    // Strengthening for k-induction
    // ========================================================================

`ifdef MUTANT_STRENGTH
    mutant_strength u_strength ();
`endif

endmodule
