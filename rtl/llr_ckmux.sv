// ============================================================================
// llr_ckmux.sv : static clock select wrapper
// ============================================================================

// The select is static in each mode (scan_mode), so an AND-OR cell serves
// as the mux and no glitch-free switching is needed.

module llr_ckmux (
    input  logic clk0,
    input  logic clk1,
    input  logic select,
    output logic clk_out
);

    logic select_n;

    INVx2_ASAP7_75t_R u_select_inv (
        .A (select),
        .Y (select_n)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1 (clk0),
        .A2 (select_n),
        .B1 (clk1),
        .B2 (select),
        .Y  (clk_out)
    );

endmodule
