# ============================================================================
# Makefile : build, checks and continuous integration of Cecina-LLR
# ============================================================================

# Stages run again when the content of their inputs changes. Each stage's
# stamp rule runs every time, and scripts/stamp.sh rewrites the stamp only
# when a sha256 of its inputs differs, so the stage depends on that stamp.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

BUILD     = build
STAMP     = scripts/stamp.sh
STAMP_DIR = $(BUILD)/stamps

# ============================================================================
# Levels
# ============================================================================

PORT_SYNTH_DIR      = $(BUILD)/llr_port/synth
PORT_NETLIST        = $(PORT_SYNTH_DIR)/synth.v
PORT_SYNTH_STAMP    = $(STAMP_DIR)/synth-port.stamp
PORT_PLACED_NETLIST = $(BUILD)/llr_port/place/placed.v
PORT_EQ_DIR         = $(BUILD)/eq/llr_port

TOP_SYNTH_DIR       = $(BUILD)/cecina_llr/synth
TOP_NETLIST         = $(TOP_SYNTH_DIR)/synth.v
TOP_SYNTH_STAMP     = $(STAMP_DIR)/synth-top.stamp

PORT_SDC_FUNC       = constraints/llr_port_func.sdc
PORT_SDC_SHIFT      = constraints/llr_port_shift.sdc
TOP_SDC_FUNC        = constraints/cecina_llr_func.sdc
TOP_SDC_SHIFT       = constraints/cecina_llr_shift.sdc
SIGNOFF_SDC_DIR     = /opt/signoff

include flow/synth_settings.mk
include tools/tools.mk
include flow/flow.mk
include flow/cecina_llr.mk
include scripts/targets.mk
include tools/scan.mk
include tools/timing.mk
include tools/phase.mk
include flow/handoff.mk
include tests/mutant_proof/mutant_proof.mk
include tb/bench_port.mk

# ============================================================================
# Kit copies
# ============================================================================

# Only the clock gates' falling arc changes (see flow/synth_settings.mk). The
# stage fails if no arc was found, so a changed kit cannot pass unmended.
$(KIT_DIR)/asap7sc7p5t_SEQ_%.lib: $(LIB_DIR)/asap7sc7p5t_SEQ_%.lib
	@mkdir -p $(KIT_DIR)
	perl -0777 -pe '$$n += s/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g; END { die "no gate arc in $<\n" unless $$n }' \
	    $< > $@.tmp
	mv $@.tmp $@

# ============================================================================
# Synthesis
# ============================================================================

PORT_SYNTH_INPUTS = $(PORT_RTL) $(PORT_SDC_FUNC) $(filter $(KIT_DIR)/%,$(LIB_SLOW)) \
                    tools/synth.tcl tools/tools.mk flow/synth_settings.mk
TOP_SYNTH_INPUTS  = $(TOP_RTL) $(TOP_SDC_FUNC) $(filter $(KIT_DIR)/%,$(LIB_SLOW)) \
                    tools/synth.tcl tools/tools.mk flow/synth_settings.mk

.PHONY: FORCE kit synth-port synth-top
FORCE:

kit: $(SEQ_LIBS)

$(PORT_SYNTH_STAMP): FORCE $(SEQ_LIBS)
	@$(STAMP) $@ $(PORT_SYNTH_INPUTS)

$(TOP_SYNTH_STAMP): FORCE $(SEQ_LIBS)
	@$(STAMP) $@ $(TOP_SYNTH_INPUTS)

synth-port: $(PORT_NETLIST) $(PORT_SYNTH_DIR)/constraints.log
synth-top: $(TOP_NETLIST) $(TOP_SYNTH_DIR)/constraints.log

# ============================================================================
# Constraint checks on the synthesized netlists
# ============================================================================

# Each mode's constraints are read against the netlist. A query that matches
# nothing or an unconstrained endpoint fails the stage. The top is linked
# with the partition's netlist, so every path is seen.
CHECK_INPUTS = constraints/check_constraints.tcl flow/read_constraints.tcl

# check_mode TOP NETLISTS SDC LOG
check_mode = LIB_SLOW="$(LIB_SLOW)" CHECK_TOP=$(1) CHECK_NETLIST="$(2)" CHECK_SDC=$(3) \
    $(PNR_RUN) constraints/check_constraints.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }; \
    grep -E '^(PASS|FAIL)' $(4)

$(STAMP_DIR)/constraints-port.stamp: FORCE $(PORT_NETLIST)
	@$(STAMP) $@ $(PORT_NETLIST) $(PORT_SDC_FUNC) $(PORT_SDC_SHIFT) $(CHECK_INPUTS)

$(STAMP_DIR)/constraints-top.stamp: FORCE $(PORT_NETLIST) $(TOP_NETLIST)
	@$(STAMP) $@ $(PORT_NETLIST) $(TOP_NETLIST) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(CHECK_INPUTS)

$(PORT_SYNTH_DIR)/constraints.log: $(STAMP_DIR)/constraints-port.stamp
	@$(call check_mode,llr_port,$(PORT_NETLIST),$(PORT_SDC_FUNC),$(PORT_SYNTH_DIR)/constraints_func.log)
	@$(call check_mode,llr_port,$(PORT_NETLIST),$(PORT_SDC_SHIFT),$(PORT_SYNTH_DIR)/constraints_shift.log)
	@cat $(PORT_SYNTH_DIR)/constraints_func.log $(PORT_SYNTH_DIR)/constraints_shift.log > $@

$(TOP_SYNTH_DIR)/constraints.log: $(STAMP_DIR)/constraints-top.stamp
	@$(call check_mode,cecina_llr,$(PORT_NETLIST) $(TOP_NETLIST),$(TOP_SDC_FUNC),$(TOP_SYNTH_DIR)/constraints_func.log)
	@$(call check_mode,cecina_llr,$(PORT_NETLIST) $(TOP_NETLIST),$(TOP_SDC_SHIFT),$(TOP_SYNTH_DIR)/constraints_shift.log)
	@cat $(TOP_SYNTH_DIR)/constraints_func.log $(TOP_SYNTH_DIR)/constraints_shift.log > $@

# ============================================================================
# Models and sign-off runs
# ============================================================================

.PHONY: model bench bench-port bench-top early early-port early-top

model:
	sh model/run_models.sh

# Coverage joined the bench runs when the RTL was frozen
bench: bench-port bench-top

bench-port:
	signoff run signoff/llr_port.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/llr_port.bench

bench-top:
	signoff run signoff/cecina_llr.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/cecina_llr.bench

early: early-port early-top

# The partition is judged on its placed layout, the top on its netlist
early-port: $(PORT_PLACED_DEF)
	signoff run signoff/llr_port.toml --early $(PORT_PLACED_DEF) --out $(BUILD)/signoff/llr_port.early

early-top: $(TOP_NETLIST)
	signoff run signoff/cecina_llr.toml --early $(TOP_NETLIST) --out $(BUILD)/signoff/cecina_llr.early

# ============================================================================
# Sign-off
# ============================================================================

# Both levels are rebuilt to GDS and judged whole by the sign-off command,
# the partition first, since the top's run needs its passing run. The
# project's own checks follow. The verdict is PASS, OPEN where every failure
# is listed in signoff/pending, or FAIL (scripts/signoff_steps.sh).
SIGNOFF_STEPS = signoff-port signoff-top handoff xcheck scan-shift-port scan-shift-top \
                flat-timing clock-report phase-report layout-targets handoff-check-port handoff-check-top

.PHONY: signoff signoff-port signoff-top
signoff:
	@BUILD=$(BUILD) MAKE="$(MAKE)" sh scripts/signoff_steps.sh $(SIGNOFF_STEPS)

# A release run gives SIGNOFF_FLAGS=--release. Its figures are compared with
# runs/signoff.csv, which a run of its own writes with --record beforehand.
SIGNOFF_FLAGS ?=

signoff-port: $(PORT_VIEWS_LAST)
	signoff run signoff/llr_port.toml $(SIGNOFF_FLAGS)

signoff-top: $(TOP_FINAL_GDS)
	signoff run signoff/cecina_llr.toml $(SIGNOFF_FLAGS)

# ============================================================================
# Continuous integration
# ============================================================================

# The steps run in this order, each only after the one before has passed
.PHONY: ci
ci:
	$(MAKE) -j2 bench-port bench-top
	$(MAKE) bench-skew
	$(MAKE) xcheck
	$(MAKE) handoff-fault-crossing HANDOFF_CROSSING_SOURCE=tests/cases/handoff_crossing
	$(MAKE) synth-port synth-top
	$(MAKE) eq-port
	$(MAKE) place-port
	$(MAKE) eq-port-placed
	$(MAKE) early
	$(MAKE) floorplan-check

# ============================================================================
# Housekeeping
# ============================================================================

.PHONY: help clean
help:
	@echo "targets: synth-port synth-top eq-port model bench bench-skew early ci clean"
	@echo "         place-port floorplan-port floorplan-top floorplan-check layout-image"
	@echo "         views-port finish-top views-top handoff handoff-sdc crossing-report handoff-check signoff"
	@echo "         handoff-check-port handoff-check-top"
	@echo "         xcheck scan-shift-port scan-shift-top flat-timing clock-report phase-report layout-targets"
	@echo "         xcheck-fault scan-shift-fault flat-timing-fault clock-report-fault phase-report-fault"
	@echo "         layout-targets-fault handoff-fault handoff-fault-crossing"
	@echo "         (HANDOFF_CROSSING_SOURCE=tests/cases/handoff_crossing runs the last without a layout)"
	@echo "         mutant-proofs mutant-proofs-fault mutant-induction mutant-induction-fault"
	@echo "         (miter proofs of the surviving mutants, outside CI)"

clean:
	rm -rf $(BUILD)/llr_port $(BUILD)/cecina_llr $(BUILD)/eq $(BUILD)/stamps $(BUILD)/kit $(BUILD)/signoff \
	    $(BUILD)/scan $(BUILD)/flat $(BUILD)/targets $(BUILD)/handoff $(BUILD)/handoff_work $(BUILD)/phase
