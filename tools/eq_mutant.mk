# ============================================================================
# eq_mutant.mk : equivalence proofs of surviving sign-off mutants
# ============================================================================

# Called as: make -f tools/eq_mutant.mk eq-mutant-30
#
# The mutant is the frozen RTL with tests/eq_mutant/mutant_NUMBER.patch
# applied to a copy. The reference is the unmutated RTL as read, the
# candidate the mutant as synthesized, and eqcheck compares them at the
# pins of the unit named below from the reset on, with registers free. Only
# exit 0 of eqcheck passes.

SHELL := /bin/bash
.DELETE_ON_ERROR:

BUILD          = build
THREADS       ?= 3
EQ_WALL_S     ?= 3600
EQ_RESET_CYCLES = 12
EQ_MUTANT_DIR  = $(BUILD)/h_verif/eq_mutant
EQ_RUN         = eqcheck
SYNTH_RUN      = gatesyn
PORT_SDC_FUNC  = constraints/llr_port_func.sdc

include flow/synth_settings.mk

# ============================================================================
# Mutants
# ============================================================================

# Mutant 30 of the top depends on clk_sb rising only with every fourth
# clk_lnk edge, so the credit unit is proved with its other inputs free, fed
# by the clock generator and the resets of the top and a partition, in the
# functional mode.
MUTANT_30_TOP    = eq_credit_clocked
MUTANT_30_RTL    = rtl/llr_pkg.sv $(WRAPPER_RTL) rtl/llr_clk_gen.sv rtl/llr_credit.sv \
                   tests/eq_mutant/eq_credit_clocked.sv
MUTANT_30_UNITS  = llr_credit
MUTANT_30_CLOCKS = [clk_lnk]
MUTANT_30_HOLD   = constants: {scan_mode: 0}
MUTANT_30_RESET  = {rst_lnk_n: 0, rst_sb_n: 0}

# ============================================================================
# Proof of one mutant
# ============================================================================

# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real folder with its inputs in in/.
define eq_mutant_rule
.PHONY: eq-mutant-$(1)
eq-mutant-$(1):
	rm -rf $(EQ_MUTANT_DIR)/$(1) && mkdir -p $(EQ_MUTANT_DIR)/$(1)/in $(EQ_MUTANT_DIR)/$(1)/synth
	folder=$$$$(realpath $(EQ_MUTANT_DIR)/$(1)); \
	    mkdir -p $$$$folder/mutant && cp --parents $(MUTANT_$(1)_RTL) $$$$folder/mutant/ && \
	    patch -d $$$$folder/mutant -p1 --no-backup-if-mismatch < tests/eq_mutant/mutant_$(1).patch
	$(SYNTH_RUN) ref --top $(MUTANT_$(1)_TOP) $(foreach lib,$(LIB_SLOW),--lib $(lib)) \
	    --findings $(EQ_MUTANT_DIR)/$(1)/in/findings.txt -o $(EQ_MUTANT_DIR)/$(1)/in/ref.v \
	    $(MUTANT_$(1)_RTL) > $(EQ_MUTANT_DIR)/$(1)/ref.log 2>&1 \
	    || { tail -20 $(EQ_MUTANT_DIR)/$(1)/ref.log; exit 1; }
	folder=$$$$(realpath $(EQ_MUTANT_DIR)/$(1)); \
	    SYNTH_RTL="$(addprefix $$$$folder/mutant/,$(MUTANT_$(1)_RTL))" SYNTH_SDC=$(PORT_SDC_FUNC) \
	    SYNTH_UNITS="$(MUTANT_$(1)_UNITS)" LIB_SLOW="$(LIB_SLOW)" DONT_USE_CELLS="$(DONT_USE_CELLS)" THREADS=$(THREADS) \
	    $(SYNTH_RUN) tools/synth.tcl $(MUTANT_$(1)_TOP) $$$$folder/synth > $$$$folder/synth.log 2>&1 \
	    || { tail -30 $$$$folder/synth.log; exit 1; }
	cp $(EQ_MUTANT_DIR)/$(1)/synth/synth.v $(EQ_MUTANT_DIR)/$(1)/in/net.v
	cp -r $(EQ_MUTANT_DIR)/$(1)/synth/stages $(EQ_MUTANT_DIR)/$(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(MUTANT_$(1)_TOP)"; \
	  echo "verilog_design2_top: $(MUTANT_$(1)_TOP)"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(LIB_SLOW),'$(realpath $(lib))'))]"; \
	  echo "mode: reset"; \
	  echo "reset: $(MUTANT_$(1)_RESET)"; \
	  echo "reset_cycles: $(EQ_RESET_CYCLES)"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(MUTANT_$(1)_CLOCKS)"; \
	  echo "control_rule: off"; \
	  $(if $(MUTANT_$(1)_HOLD),echo "$(MUTANT_$(1)_HOLD)";) \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQ_MUTANT_DIR)/$(1)/job.yaml
	folder=$$$$(realpath $(EQ_MUTANT_DIR)/$(1)); \
	    (cd $$$$folder && $(EQ_RUN) --config job.yaml > eq.log 2>&1); status=$$$$?; \
	    tail -4 $$$$folder/eq.log; \
	    if [ $$$$status -ne 0 ]; then echo "eqcheck mutant $(1): FAIL (exit $$$$status)"; exit 1; fi; \
	    echo "eqcheck mutant $(1): equivalent to the RTL"
endef

comma := ,

$(foreach mutant,30,$(eval $(call eq_mutant_rule,$(mutant))))
