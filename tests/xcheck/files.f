// ============================================================================
// files.f : sources of the reset X check, in compile order
// ============================================================================
rtl/llr_pkg.sv
rtl/llr_cg.sv
rtl/llr_ckmux.sv
rtl/llr_sync.sv
rtl/llr_rst_sync.sv
rtl/llr_sram_256x128.sv
rtl/llr_tx_ingress.sv
rtl/llr_tx_framer.sv
rtl/llr_retry_ctrl.sv
rtl/llr_tx_egress.sv
rtl/llr_rx_check.sv
rtl/llr_rx_fifo.sv
rtl/llr_credit.sv
rtl/llr_port.sv
rtl/llr_bank_ctrl.sv
rtl/llr_clk_gen.sv
rtl/llr_regs.sv
rtl/cecina_llr.sv
tb/models/asap7_cells.sv
tb/models/fakeram_256x128.sv
tests/xcheck/xcheck_tb.sv
