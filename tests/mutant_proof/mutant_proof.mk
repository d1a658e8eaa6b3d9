# ============================================================================
# mutant_proof.mk : miter proofs of the surviving sign-off mutants
# ============================================================================

MUTANT_PROOF_DIR     = $(BUILD)/mutant_proof
MUTANT_PROOF_SRC     = tests/mutant_proof
MUTANT_PROOF_TIMEOUT ?= 1800
MUTANT_PROOF_SBY     ?= sby
MUTANT_PROOF_YOSYS   ?= yosys

MUTANT_PROOF_SHARED  = tb/models/asap7_cells.sv $(MUTANT_PROOF_SRC)/proof_cell_boxes.sv \
                       $(MUTANT_PROOF_SRC)/proof_clocks.sv $(MUTANT_PROOF_SRC)/tie_start.py \
                       $(MUTANT_PROOF_SRC)/mutant_proof.mk
MUTANT_PROOF_WRAPPER = rtl/llr_pkg.sv rtl/llr_cg.sv rtl/llr_ckmux.sv rtl/llr_sync.sv \
                       rtl/llr_rst_sync.sv rtl/llr_clk_gen.sv

# ============================================================================
# Units
# ============================================================================

INGRESS_TOP  = llr_tx_ingress
INGRESS_RTL  = rtl/llr_tx_ingress.sv
INGRESS_COPY = rtl/llr_pkg.sv rtl/llr_cg.sv rtl/llr_tx_ingress.sv

RECEIVE_TOP  = proof_receive_path
RECEIVE_RTL  = rtl/llr_rx_check.sv rtl/llr_rx_fifo.sv $(MUTANT_PROOF_SRC)/proof_receive_path.sv
RECEIVE_COPY = rtl/llr_pkg.sv rtl/llr_cg.sv $(RECEIVE_RTL)

CREDIT_TOP   = llr_credit
CREDIT_RTL   = rtl/llr_credit.sv
CREDIT_COPY  = rtl/llr_pkg.sv rtl/llr_credit.sv

# ============================================================================
# Mutants
# ============================================================================

# Mutant 3 of the partition is caught by the testbench and serves as the
# fault case, which must end with a counterexample.
MUTANTS_SURVIVED = 7 21 25 30

MUTANT_7_UNIT  = INGRESS
MUTANT_21_UNIT = RECEIVE
MUTANT_25_UNIT = CREDIT
MUTANT_30_UNIT = CREDIT
MUTANT_3_UNIT  = RECEIVE

MUTANT_7_PATCH  = tests/eq_mutant/mutant_7.patch
MUTANT_21_PATCH = tests/eq_mutant/mutant_21.patch
MUTANT_25_PATCH = tests/eq_mutant/mutant_25.patch
MUTANT_30_PATCH = tests/eq_mutant/mutant_30.patch
MUTANT_3_PATCH  = $(MUTANT_PROOF_SRC)/caught_3.patch

MUTANT_ENGINE_DEFAULT = abc pdr
$(foreach number,$(MUTANTS_SURVIVED) 3,$(eval MUTANT_$(number)_ENGINE ?= $(MUTANT_ENGINE_DEFAULT)))

# ============================================================================
# Proof of one mutant
# ============================================================================

# The copy and the miter are read together, flattened, and tie_start.py
# gives every register of the mutant the power-up value of its twin in the
# reference. The proof then reads that netlist. The result file is written
# whatever the answer, so that mutant-proofs can list every mutant before it
# fails.
define mutant_proof_rule
$(MUTANT_PROOF_DIR)/$(1)/result.txt: $(MUTANT_$(1)_PATCH) $(MUTANT_PROOF_SHARED) $(MUTANT_PROOF_WRAPPER) \
        $($(MUTANT_$(1)_UNIT)_RTL) $(MUTANT_PROOF_SRC)/miter_$(call mutant_proof_lower,$(MUTANT_$(1)_UNIT)).sv
	rm -rf $(MUTANT_PROOF_DIR)/$(1) && mkdir -p $(MUTANT_PROOF_DIR)/$(1)/copy
	cp --parents $($(MUTANT_$(1)_UNIT)_COPY) $(MUTANT_PROOF_DIR)/$(1)/copy/
	patch -s -d $(MUTANT_PROOF_DIR)/$(1)/copy -p1 --no-backup-if-mismatch < $(MUTANT_$(1)_PATCH)
	sed -E -i 's/\b(llr_[a-z0-9_]+|proof_receive_path)\b/\1_mut/g' \
	    $(addprefix $(MUTANT_PROOF_DIR)/$(1)/copy/,$($(MUTANT_$(1)_UNIT)_COPY))
	$(MUTANT_PROOF_YOSYS) -q -l $(MUTANT_PROOF_DIR)/$(1)/read.log -p "\
	    read_verilog -sv tb/models/asap7_cells.sv; \
	    read_slang -D SYNTHESIS --single-unit --empty-blackboxes \
	        --top $($(MUTANT_$(1)_UNIT)_TOP) --top $($(MUTANT_$(1)_UNIT)_TOP)_mut \
	        --top llr_clk_gen --top llr_rst_sync --top llr_sync \
	        $(MUTANT_PROOF_SRC)/proof_cell_boxes.sv $(MUTANT_PROOF_WRAPPER) $($(MUTANT_$(1)_UNIT)_RTL) \
	        $(addprefix $(MUTANT_PROOF_DIR)/$(1)/copy/,$($(MUTANT_$(1)_UNIT)_COPY)); \
	    read_verilog -sv -formal $(MUTANT_PROOF_SRC)/proof_clocks.sv \
	        $(MUTANT_PROOF_SRC)/miter_$(call mutant_proof_lower,$(MUTANT_$(1)_UNIT)).sv; \
	    prep -flatten -top mutant_miter; \
	    memory_map; \
	    opt -full; \
	    opt_clean; \
	    write_rtlil $(MUTANT_PROOF_DIR)/$(1)/miter.il"
	python3 $(MUTANT_PROOF_SRC)/tie_start.py $(MUTANT_PROOF_DIR)/$(1)/miter.il \
	    $(MUTANT_PROOF_DIR)/$(1)/tied.il mutant_miter > $(MUTANT_PROOF_DIR)/$(1)/tie.log
	{ echo "[options]"; \
	  echo "mode prove"; \
	  echo "multiclock on"; \
	  echo "aigsmt z3"; \
	  echo "timeout $(MUTANT_PROOF_TIMEOUT)"; \
	  echo "[engines]"; \
	  echo "$(MUTANT_$(1)_ENGINE)"; \
	  echo "[script]"; \
	  echo "read_rtlil tied.il"; \
	  echo "prep -top mutant_miter"; \
	  echo "[files]"; \
	  echo "tied.il"; } > $(MUTANT_PROOF_DIR)/$(1)/proof.sby
	start=$$$$(date +%s); \
	    (cd $(MUTANT_PROOF_DIR)/$(1) && $(MUTANT_PROOF_SBY) -f proof.sby > sby.log 2>&1); \
	    seconds=$$$$(( $$$$(date +%s) - start )); \
	    status=$$$$(cat $(MUTANT_PROOF_DIR)/$(1)/proof/status 2>/dev/null | cut -d' ' -f1); \
	    case "$$$$status" in \
	        PASS) verdict=PROVED ;; \
	        FAIL) verdict=COUNTEREXAMPLE ;; \
	        *)    verdict=UNDECIDED ;; \
	    esac; \
	    echo "mutant $(1): $$$$verdict ($(MUTANT_$(1)_ENGINE), $$$${seconds} s, sby $$$${status:-none})" \
	        | tee $(MUTANT_PROOF_DIR)/$(1)/result.txt

.PHONY: mutant-proof-$(1)
mutant-proof-$(1): $(MUTANT_PROOF_DIR)/$(1)/result.txt
	@grep -q ': PROVED ' $$<
endef

mutant_proof_lower = $(shell echo $(1) | tr A-Z a-z)

$(foreach number,$(MUTANTS_SURVIVED) 3,$(eval $(call mutant_proof_rule,$(number))))

# ============================================================================
# Summary and fault case
# ============================================================================

.PHONY: mutant-proofs mutant-proofs-fault

mutant-proofs: $(foreach number,$(MUTANTS_SURVIVED),$(MUTANT_PROOF_DIR)/$(number)/result.txt)
	@cat $^ | tee $(MUTANT_PROOF_DIR)/summary.txt
	@! grep -v -q ': PROVED ' $(MUTANT_PROOF_DIR)/summary.txt

mutant-proofs-fault: $(MUTANT_PROOF_DIR)/3/result.txt
	@cat $<
	@grep -q ': COUNTEREXAMPLE ' $< || { echo "mutant-proofs-fault: the caught mutant 3 was not refuted"; exit 1; }
	@echo "mutant-proofs-fault: the miter refutes the caught mutant 3, as it must"

# ============================================================================
# k-induction with strengthening
# ============================================================================

# Each job reads the invariants of strength_N.sv into the miter, asserts
# every register pair equal except those matched by MUTANT_N_UNEQUAL, and
# runs k-induction to MUTANT_N_DEPTH steps of half a clk_lnk period.
# MUTANT_INDUCTION_ENGINE="abc pdr" runs the same property with PDR.
MUTANT_INDUCTION_TIMEOUT ?= 1800
MUTANT_INDUCTION_ENGINE  ?= smtbmc z3
MUTANTS_INDUCTION        = 25 30 21 7

MUTANT_25_DEPTH ?= 12
MUTANT_30_DEPTH ?= 12
MUTANT_21_DEPTH ?= 8
MUTANT_7_DEPTH  ?= 8
MUTANT_3_DEPTH  ?= 24

MUTANT_25_STRENGTH = $(MUTANT_PROOF_SRC)/strength_25.sv
MUTANT_30_STRENGTH = $(MUTANT_PROOF_SRC)/strength_30.sv
MUTANT_21_STRENGTH = $(MUTANT_PROOF_SRC)/strength_21.sv
MUTANT_7_STRENGTH  = $(MUTANT_PROOF_SRC)/strength_7.sv
MUTANT_3_STRENGTH  = $(MUTANT_PROOF_SRC)/strength_21.sv

MUTANT_25_UNEQUAL = 'credit_since_up|credit_margin|partner_freed|limit|echo|partner_lost|partner_phase|partner_expected|answer_toggle|answer_done'
MUTANT_30_UNEQUAL = 'credit_margin|base|limit|credit_ok'
MUTANT_21_UNEQUAL = 'u_rx_check.verdict_drop|u_rx_check.rxf_drop|u_rx_fifo.receiving|u_rx_fifo.entry_ok'
MUTANT_7_UNEQUAL  = 'g_slot\[7\].slot_word|g_slot\[7\].u_slot_cg.u_icg.enable_latched'
MUTANT_3_UNEQUAL  = $(MUTANT_21_UNEQUAL)

# The receive path, the ingress and the credit unit of mutant 25 run from
# their power-up state until their resets first act, which can leave the
# copies apart, so they are tied again there and compared from then on.
MUTANT_21_TIE_WHEN   = \u_strength.tie_now
MUTANT_25_TIE_WHEN   = \u_strength.tie_now
MUTANT_7_TIE_WHEN    = \u_strength.tie_now
MUTANT_3_TIE_WHEN    = \u_strength.tie_now
MUTANT_21_EQUAL_WHEN = \u_clocks.lnk_reset_seen
MUTANT_25_EQUAL_WHEN = \u_clocks.lnk_reset_seen
MUTANT_7_EQUAL_WHEN  = \u_strength.reset_seen
MUTANT_3_EQUAL_WHEN  = \u_clocks.lnk_reset_seen

define mutant_induction_rule
$(MUTANT_PROOF_DIR)/induction_$(1)/result.txt: $(MUTANT_$(1)_PATCH) $(MUTANT_PROOF_SHARED) $(MUTANT_PROOF_WRAPPER) \
        $($(MUTANT_$(1)_UNIT)_RTL) $(MUTANT_PROOF_SRC)/miter_$(call mutant_proof_lower,$(MUTANT_$(1)_UNIT)).sv \
        $(MUTANT_$(1)_STRENGTH) $(MUTANT_PROOF_SRC)/probe_map.py
	rm -rf $(MUTANT_PROOF_DIR)/induction_$(1) && mkdir -p $(MUTANT_PROOF_DIR)/induction_$(1)/copy
	cp --parents $($(MUTANT_$(1)_UNIT)_COPY) $(MUTANT_PROOF_DIR)/induction_$(1)/copy/
	patch -s -d $(MUTANT_PROOF_DIR)/induction_$(1)/copy -p1 --no-backup-if-mismatch < $(MUTANT_$(1)_PATCH)
	sed -E -i 's/\b(llr_[a-z0-9_]+|proof_receive_path)\b/\1_mut/g' \
	    $(addprefix $(MUTANT_PROOF_DIR)/induction_$(1)/copy/,$($(MUTANT_$(1)_UNIT)_COPY))
	python3 $(MUTANT_PROOF_SRC)/probe_map.py $(MUTANT_$(1)_STRENGTH) $(MUTANT_PROOF_DIR)/induction_$(1)/probes.ys
	$(MUTANT_PROOF_YOSYS) -q -l $(MUTANT_PROOF_DIR)/induction_$(1)/read.log -p "\
	    read_verilog -sv tb/models/asap7_cells.sv; \
	    read_slang -D SYNTHESIS --single-unit --empty-blackboxes \
	        --top $($(MUTANT_$(1)_UNIT)_TOP) --top $($(MUTANT_$(1)_UNIT)_TOP)_mut \
	        --top llr_clk_gen --top llr_rst_sync --top llr_sync \
	        $(MUTANT_PROOF_SRC)/proof_cell_boxes.sv $(MUTANT_PROOF_WRAPPER) $($(MUTANT_$(1)_UNIT)_RTL) \
	        $(addprefix $(MUTANT_PROOF_DIR)/induction_$(1)/copy/,$($(MUTANT_$(1)_UNIT)_COPY)); \
	    read_verilog -sv -formal -D MUTANT_STRENGTH $(MUTANT_PROOF_SRC)/proof_clocks.sv \
	        $(MUTANT_PROOF_SRC)/miter_$(call mutant_proof_lower,$(MUTANT_$(1)_UNIT)).sv $(MUTANT_$(1)_STRENGTH); \
	    prep -flatten -top mutant_miter; \
	    script $(MUTANT_PROOF_DIR)/induction_$(1)/probes.ys; \
	    memory_map; \
	    opt -full; \
	    opt_clean; \
	    write_rtlil $(MUTANT_PROOF_DIR)/induction_$(1)/miter.il"
	python3 $(MUTANT_PROOF_SRC)/tie_start.py $(MUTANT_PROOF_DIR)/induction_$(1)/miter.il \
	    $(MUTANT_PROOF_DIR)/induction_$(1)/tied.il mutant_miter --equal-except $(MUTANT_$(1)_UNEQUAL) \
	    $(if $(MUTANT_$(1)_EQUAL_WHEN),--equal-when '$(MUTANT_$(1)_EQUAL_WHEN)') \
	    $(if $(MUTANT_$(1)_TIE_WHEN),--tie-when '$(MUTANT_$(1)_TIE_WHEN)') \
	    > $(MUTANT_PROOF_DIR)/induction_$(1)/tie.log
	{ echo "[options]"; \
	  echo "mode prove"; \
	  echo "depth $(MUTANT_$(1)_DEPTH)"; \
	  echo "multiclock on"; \
	  echo "aigsmt z3"; \
	  echo "timeout $(MUTANT_INDUCTION_TIMEOUT)"; \
	  echo "[engines]"; \
	  echo "$(MUTANT_INDUCTION_ENGINE)"; \
	  echo "[script]"; \
	  echo "read_rtlil tied.il"; \
	  echo "prep -top mutant_miter"; \
	  echo "[files]"; \
	  echo "tied.il"; } > $(MUTANT_PROOF_DIR)/induction_$(1)/proof.sby
	start=$$$$(date +%s); \
	    (cd $(MUTANT_PROOF_DIR)/induction_$(1) && $(MUTANT_PROOF_SBY) -f proof.sby > sby.log 2>&1); \
	    seconds=$$$$(( $$$$(date +%s) - start )); \
	    status=$$$$(cat $(MUTANT_PROOF_DIR)/induction_$(1)/proof/status 2>/dev/null | cut -d' ' -f1); \
	    case "$$$$status" in \
	        PASS) verdict=PROVED ;; \
	        FAIL) verdict=COUNTEREXAMPLE ;; \
	        *)    verdict=UNDECIDED ;; \
	    esac; \
	    echo "mutant $(1): $$$$verdict ($(MUTANT_INDUCTION_ENGINE), depth $(MUTANT_$(1)_DEPTH), $$$${seconds} s, sby $$$${status:-none})" \
	        | tee $(MUTANT_PROOF_DIR)/induction_$(1)/result.txt

.PHONY: mutant-induction-$(1)
mutant-induction-$(1): $(MUTANT_PROOF_DIR)/induction_$(1)/result.txt
	@grep -q ': PROVED ' $$<
endef

$(foreach number,$(MUTANTS_INDUCTION) 3,$(eval $(call mutant_induction_rule,$(number))))

.PHONY: mutant-induction mutant-induction-fault

mutant-induction: $(foreach number,$(MUTANTS_INDUCTION),$(MUTANT_PROOF_DIR)/induction_$(number)/result.txt)
	@cat $^ | tee $(MUTANT_PROOF_DIR)/induction_summary.txt
	@! grep -v -q ': PROVED ' $(MUTANT_PROOF_DIR)/induction_summary.txt

mutant-induction-fault: $(MUTANT_PROOF_DIR)/induction_3/result.txt
	@cat $<
	@grep -q ': COUNTEREXAMPLE ' $< || { echo "mutant-induction-fault: the caught mutant 3 was not refuted"; exit 1; }
	@echo "mutant-induction-fault: the strengthened miter refutes the caught mutant 3, as it must"
