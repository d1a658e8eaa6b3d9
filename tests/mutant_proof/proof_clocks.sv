// ============================================================================
// proof_clocks.sv : clocks and resets of one port for the miters
// ============================================================================

module proof_clocks #(
    parameter bit FAB_USED      = 1'b1,
    parameter bit SB_USED       = 1'b0,
    parameter bit FAB_AFTER_LNK = 1'b0
) (
    input  logic rst_lnk_n,
    input  logic rst_fab_n,
    input  logic rst_sb_n,

    output logic clk_lnk,
    output logic clk_fab,
    output logic clk_sb,
    output logic rst_lnk_sync,
    output logic rst_lnk_async_n,
    output logic rst_fab_sync,
    output logic rst_fab_async_n,
    output logic rst_sb_sync,
    output logic rst_sb_async_n,
    output logic checking
);

    // ========================================================================
    // Root clock
    // ========================================================================

    // One solver step is half a clk_lnk period
    logic clk_root = 1'b0;

    always @($global_clock) begin
        clk_root <= !clk_root;
    end

    // ========================================================================
    // Top clock generator and its lnk reset
    // ========================================================================

    logic       clk_lnk_top;
    logic       clk_fab_regs;
    logic [7:0] clk_lnk_port;
    logic [7:0] clk_fab_port;
    logic [7:0] clk_sb_port;
    logic [7:0] clk_lnk_bank;
    logic       clk_fab_out;
    logic       clk_sb_out;
    logic       top_rst_async_n;
    logic       top_rst_sync_n;

    llr_clk_gen u_clk_gen (
        .clk_lnk      (clk_root),
        .clk_scan     (1'b0),
        .scan_mode    (1'b0),
        .rst_lnk_sync (!top_rst_sync_n),
        .clk_lnk_top  (clk_lnk_top),
        .clk_fab_regs (clk_fab_regs),
        .clk_lnk_port (clk_lnk_port),
        .clk_fab_port (clk_fab_port),
        .clk_sb_port  (clk_sb_port),
        .clk_lnk_bank (clk_lnk_bank),
        .clk_fab_out  (clk_fab_out),
        .clk_sb_out   (clk_sb_out)
    );

    llr_rst_sync u_top_rst_async (
        .clk       (clk_lnk_top),
        .rst_in_n  (rst_lnk_n),
        .rst_out_n (top_rst_async_n)
    );

    llr_sync u_top_rst_sync (
        .clk (clk_lnk_top),
        .d   (top_rst_async_n),
        .q   (top_rst_sync_n)
    );

    assign clk_lnk = clk_lnk_port[0];
    assign clk_fab = clk_fab_port[0];
    assign clk_sb  = clk_sb_port[0];

    // ========================================================================
    // Partition resets, as in llr_port
    // ========================================================================

    llr_rst_sync u_rst_lnk_async (
        .clk       (clk_lnk),
        .rst_in_n  (rst_lnk_n),
        .rst_out_n (rst_lnk_async_n)
    );

    llr_sync u_rst_lnk_sync (
        .clk (clk_lnk),
        .d   (!rst_lnk_async_n),
        .q   (rst_lnk_sync)
    );

    llr_rst_sync u_rst_fab_async (
        .clk       (clk_fab),
        .rst_in_n  (rst_fab_n),
        .rst_out_n (rst_fab_async_n)
    );

    llr_sync u_rst_fab_sync (
        .clk (clk_fab),
        .d   (!rst_fab_async_n),
        .q   (rst_fab_sync)
    );

    llr_rst_sync u_rst_sb_async (
        .clk       (clk_sb),
        .rst_in_n  (rst_sb_n),
        .rst_out_n (rst_sb_async_n)
    );

    llr_sync u_rst_sb_sync (
        .clk (clk_sb),
        .d   (!rst_sb_async_n),
        .q   (rst_sb_sync)
    );

    // ========================================================================
    // Reset pins
    // ========================================================================

    // All three pins are asserted at power-up. A pin changes only while
    // clk_root is low, as the testbench drives it between edges, because a
    // change at a rising edge is a recovery case that timing covers.
    logic [2:0] pins;
    logic [2:0] pins_before;
    logic       first_step = 1'b1;

    assign pins = {rst_lnk_n, rst_fab_n, rst_sb_n};

    always @($global_clock) begin
        pins_before <= pins;
        first_step  <= 1'b0;
    end

    always @* begin
        if (first_step) begin
            assume (pins == 3'b000);
        end else if (clk_root) begin
            assume (pins == pins_before);
        end
    end

    // ========================================================================
    // Start of the comparison
    // ========================================================================

    // Outputs are compared from the first step at which every domain that
    // the unit uses has had a clock edge with its synchronized reset
    // asserted, and all of them have been released since. With
    // FAB_AFTER_LNK the fab reset edge counts only once the lnk reset has
    // acted. A fab reset during a power-up flit keeps the power-up slot
    // counts of the ingress, which no reset sequence of the chip leaves.
    logic lnk_reset_seen = 1'b0;
    logic fab_reset_seen = 1'b0;
    logic sb_reset_seen  = 1'b0;
    logic released       = 1'b0;

    always_ff @(posedge clk_lnk) begin
        lnk_reset_seen <= lnk_reset_seen || rst_lnk_sync;
    end

    always_ff @(posedge clk_fab) begin
        fab_reset_seen <= fab_reset_seen || (rst_fab_sync && (lnk_reset_seen || !FAB_AFTER_LNK));
    end

    always_ff @(posedge clk_sb) begin
        sb_reset_seen <= sb_reset_seen || rst_sb_sync;
    end

    always @($global_clock) begin
        released <= released || (lnk_reset_seen && !rst_lnk_sync
                                 && (fab_reset_seen || !FAB_USED) && (!rst_fab_sync || !FAB_USED)
                                 && (sb_reset_seen || !SB_USED) && (!rst_sb_sync || !SB_USED));
    end

    assign checking = released;

endmodule
