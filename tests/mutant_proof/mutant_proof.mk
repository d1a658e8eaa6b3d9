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
MUTANTS_SURVIVED = 7 20 24 90 27 31

MUTANT_7_UNIT  = INGRESS
MUTANT_20_UNIT = RECEIVE
MUTANT_24_UNIT = CREDIT
MUTANT_90_UNIT = RECEIVE
MUTANT_27_UNIT = CREDIT
MUTANT_31_UNIT = RECEIVE
MUTANT_3_UNIT  = RECEIVE

MUTANT_7_PATCH  = tests/eq_mutant/mutant_7.patch
MUTANT_20_PATCH = tests/eq_mutant/mutant_20.patch
MUTANT_24_PATCH = tests/eq_mutant/mutant_24.patch
MUTANT_90_PATCH = tests/eq_mutant/mutant_90.patch
MUTANT_27_PATCH = tests/eq_mutant/mutant_27.patch
MUTANT_31_PATCH = tests/eq_mutant/mutant_31.patch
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
