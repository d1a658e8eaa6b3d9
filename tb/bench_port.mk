# ============================================================================
# bench_port.mk : partition bench with skewed lnk resets
# ============================================================================

# The bench is built as the sign-off command builds the top's bench, with
# the kit cells from their behavioural models. It passes only when it exits
# with 0, reports no error and its last line, before the simulator's own
# closing lines, is BENCH PASS.

SKEW_BENCH_DIR   = $(BUILD)/bench_skew
SKEW_BENCH_FILES = rtl/llr_pkg.sv rtl/llr_cg.sv rtl/llr_sync.sv rtl/llr_rst_sync.sv rtl/llr_ckmux.sv \
                   rtl/llr_sram_256x128.sv rtl/llr_tx_ingress.sv rtl/llr_tx_framer.sv rtl/llr_retry_ctrl.sv \
                   rtl/llr_tx_egress.sv rtl/llr_rx_check.sv rtl/llr_rx_fifo.sv rtl/llr_credit.sv rtl/llr_port.sv \
                   rtl/llr_bank_ctrl.sv rtl/llr_clk_gen.sv rtl/llr_regs.sv rtl/cecina_llr.sv \
                   tb/models/asap7_cells.sv tb/models/fakeram_256x128.sv \
                   tb/llr_tb_pkg.sv tb/llr_scoreboard.sv tb/llr_partner.sv tb/llr_fabric.sv tb/llr_port_tb.sv
SKEW_BENCH_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                   -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
                   --top-module llr_port_tb -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
SKEW_BENCH_ARGS ?=

.PHONY: bench-skew
bench-skew:
	@rm -rf $(SKEW_BENCH_DIR) && mkdir -p $(SKEW_BENCH_DIR)
	verilator $(SKEW_BENCH_FLAGS) --Mdir $(SKEW_BENCH_DIR)/obj -o llr_port_tb $(SKEW_BENCH_FILES) \
	    > $(SKEW_BENCH_DIR)/build.log 2>&1 || { tail -20 $(SKEW_BENCH_DIR)/build.log; exit 1; }
	@$(SKEW_BENCH_DIR)/obj/llr_port_tb $(SKEW_BENCH_ARGS) > $(SKEW_BENCH_DIR)/run.log 2>&1; \
	    status=$$?; \
	    grep -E '^(CASE FAILED|CHECK FAILED|rst_lnk_n after|  skew|BENCH)' $(SKEW_BENCH_DIR)/run.log | head -40; \
	    [ $$status -eq 0 ] && ! grep -q '%Error' $(SKEW_BENCH_DIR)/run.log && \
	    [ "$$(grep -v '^- ' $(SKEW_BENCH_DIR)/run.log | grep -v '^ *$$' | tail -n 1)" = "BENCH PASS" ]
