# ============================================================================
# tools.mk : tool command lines and the rules that call them
# ============================================================================

# ============================================================================
# Command lines
# ============================================================================

THREADS      ?= 4
SYNTH_RUN     = gatesyn
PNR_RUN       = laypnr -threads $(THREADS) -no_splash -exit
OPENROAD_RUN  = openroad -threads $(THREADS) -no_splash -exit
SIM_RUN       = poppy sim
EQ_RUN        = eqcheck
EQ_WALL_S    ?= 1800

# Settings of a router session that is compared with the plain timer
PNR_PLAIN_TIMER = tools/plain_timer.tcl

# Router estimates of the layout stages, sourced by them
PNR_ESTIMATES   = tools/estimates.tcl
export PNR_ESTIMATES

# ============================================================================
# Synthesis
# ============================================================================

# Warnings that leave a constraint unread (SDC-002), a register without a
# clock (SDC-003) or an unconstrained port (SDC-006) fail the stage
SYNTH_LOG_CHECK = ! grep -E '\[SDC-00[236]\]' $(1) \
                  || { echo "synthesis: constraints not read as written, see $(1)"; exit 1; }

# Cells and area per unit, from the count by module
SYNTH_UNIT_TABLE = awk '/^=== /{unit=$$2} / cells$$/{printf "%-18s %8d %11.1f\n", unit, $$1, $$2}' \
                   $(1)/cells_by_unit.txt > $(1)/units.txt && cat $(1)/units.txt

$(PORT_NETLIST): $(PORT_SYNTH_STAMP)
	@mkdir -p $(PORT_SYNTH_DIR)
	SYNTH_RTL="$(PORT_RTL)" SYNTH_SDC=$(PORT_SDC_FUNC) SYNTH_UNITS="$(PORT_UNITS)" \
	LIB_SLOW="$(LIB_SLOW)" DONT_USE_CELLS="$(DONT_USE_CELLS)" THREADS=$(THREADS) \
	    $(SYNTH_RUN) tools/synth.tcl llr_port $(PORT_SYNTH_DIR) > $(PORT_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(PORT_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@$(call SYNTH_LOG_CHECK,$(PORT_SYNTH_DIR)/synth.log) || { rm -f $@; exit 1; }
	@grep -E 'FLOW-04[0124]' $(PORT_SYNTH_DIR)/synth.log
	@$(call SYNTH_UNIT_TABLE,$(PORT_SYNTH_DIR))

$(TOP_NETLIST): $(TOP_SYNTH_STAMP)
	@mkdir -p $(TOP_SYNTH_DIR)
	SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC_FUNC) SYNTH_UNITS="$(TOP_UNITS)" SYNTH_BLACKBOX=llr_port \
	LIB_SLOW="$(LIB_SLOW)" DONT_USE_CELLS="$(DONT_USE_CELLS)" THREADS=$(THREADS) \
	    $(SYNTH_RUN) tools/synth.tcl cecina_llr $(TOP_SYNTH_DIR) > $(TOP_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(TOP_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@$(call SYNTH_LOG_CHECK,$(TOP_SYNTH_DIR)/synth.log) || { rm -f $@; exit 1; }
	@grep -E 'FLOW-04[0124]' $(TOP_SYNTH_DIR)/synth.log
	@$(call SYNTH_UNIT_TABLE,$(TOP_SYNTH_DIR))

# ============================================================================
# Equivalence of the partition
# ============================================================================

# The reference is the RTL as read, written once per synthesis. A netlist is
# proved in its own folder under $(PORT_EQ_DIR), with its inputs one folder
# below, as eqcheck asks. For a netlist whose chains are stitched, scan_en is
# held at 0 and the scan outputs are taken off both sides.
PORT_REF = $(PORT_EQ_DIR)/reference/ref.v

$(PORT_REF): $(PORT_NETLIST)
	@mkdir -p $(dir $@)
	$(SYNTH_RUN) ref --top llr_port $(foreach lib,$(LIB_SLOW),--lib $(lib)) \
	    --findings $(dir $@)findings.txt -o $@ $(PORT_RTL) > $(dir $@)ref.log 2>&1 \
	    || { tail -20 $(dir $@)ref.log; rm -f $@; exit 1; }
	$(SYNTH_RUN) ref --top llr_port $(foreach lib,$(LIB_SLOW),--lib $(lib)) --remove-port scan_out \
	    -o $(dir $@)ref_noscan.v $(PORT_RTL) >> $(dir $@)ref.log 2>&1 \
	    || { tail -20 $(dir $@)ref.log; rm -f $@; exit 1; }

# eq_run NAME NETLIST SCAN: only exit 0 of eqcheck passes
eq_run = rm -rf $(PORT_EQ_DIR)/$(1) && mkdir -p $(PORT_EQ_DIR)/$(1) || exit 1; \
    python3 tools/eq_job.py --name $(1) --netlist $(2) --scan $(3) --folder $(PORT_EQ_DIR)/$(1) \
        --reference $(PORT_REF) --stages $(PORT_SYNTH_DIR)/stages --libs "$(LIB_SLOW)" \
        --threads $(THREADS) --wall $(EQ_WALL_S) || exit 1; \
    folder=$$(realpath $(PORT_EQ_DIR)/$(1)); \
    (cd $$folder && $(EQ_RUN) --config job.yaml > eq.log 2>&1); status=$$?; \
    tail -4 $$folder/eq.log; \
    if [ $$status -ne 0 ]; then echo "eqcheck $(1): FAIL (exit $$status)"; exit 1; fi; \
    echo "eqcheck $(1): equivalent"

.PHONY: eq-port eq-port-placed
eq-port: $(PORT_REF)
	@$(call eq_run,synth,$(PORT_NETLIST),0)

eq-port-placed: $(PORT_REF) $(PORT_PLACED_NETLIST)
	@$(call eq_run,placed,$(PORT_PLACED_NETLIST),1)

# ============================================================================
# Four-state reset check
# ============================================================================

XCHECK_SEED ?= 1
XCHECK_RUN   = $(SIM_RUN) --top xcheck_tb --seed $(XCHECK_SEED)

.PHONY: xcheck xcheck-fault
xcheck:
	SIM_RUN="$(XCHECK_RUN)" scripts/xcheck.sh four_state
	SIM_RUN="$(XCHECK_RUN) --two-state=random:$(XCHECK_SEED) --two-state-module cecina_llr --two-state-no-assert" \
	    scripts/xcheck.sh random_start

xcheck-fault:
	SIM_RUN="$(XCHECK_RUN)" scripts/xcheck.sh --patch tests/cases/xcheck_missing_reset.patch --expect-fail missing_reset
