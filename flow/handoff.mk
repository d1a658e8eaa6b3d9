# ============================================================================
# handoff.mk : hand-off views of both levels and their checks
# ============================================================================

HANDOFF_DIR         = $(BUILD)/handoff
HANDOFF_WORK_DIR    = $(BUILD)/handoff_work
HANDOFF_SDC_DIR     = $(HANDOFF_WORK_DIR)/sdc
HANDOFF_CHECK_DIR   = $(HANDOFF_WORK_DIR)/check
HANDOFF_MANIFEST    = $(HANDOFF_DIR)/MANIFEST.txt
HANDOFF_PHASE       = $(BUILD)/phase/phase_report.txt
HANDOFF_RUN_NAME   ?=

HANDOFF_LEVELS      = llr_port cecina_llr
HANDOFF_MODES       = func shift
HANDOFF_CORNERS     = ss tt ff
HANDOFF_STA_RUN     = sta -threads $(THREADS) -no_splash -exit
HANDOFF_PYTHON      = $(or $(PYTHON_EXE),python3)

# ============================================================================
# Inputs by level, mode and corner
# ============================================================================

HANDOFF_CELL_LEFS   = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                      $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                      $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                      $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                      $(PLATFORM_DIR)/lef/fakeram_256x128.lef

HANDOFF_LEFS_llr_port        = $(HANDOFF_CELL_LEFS)
HANDOFF_LEFS_cecina_llr      = $(HANDOFF_CELL_LEFS) $(PORT_VIEW_LEF)
HANDOFF_LIBS_llr_port_ss     = $(LIB_SLOW)
HANDOFF_LIBS_llr_port_tt     = $(LIB_TYP)
HANDOFF_LIBS_llr_port_ff     = $(LIB_FAST)
HANDOFF_LIBS_cecina_llr_ss   = $(LIB_SLOW) $(PORT_VIEW_SLOW)
HANDOFF_LIBS_cecina_llr_tt   = $(LIB_TYP) $(PORT_VIEW_TYP)
HANDOFF_LIBS_cecina_llr_ff   = $(LIB_FAST) $(PORT_VIEW_FAST)
HANDOFF_NETLIST_llr_port     = $(PORT_FINAL_DIR)/final.v
HANDOFF_NETLIST_cecina_llr   = $(TOP_FINAL_DIR)/final.v
HANDOFF_SPEF_llr_port        = $(PORT_FINAL_DIR)/final.spef
HANDOFF_SPEF_cecina_llr      = $(TOP_FINAL_DIR)/final.spef
HANDOFF_SDC_llr_port_func    = $(PORT_SDC_FUNC)
HANDOFF_SDC_llr_port_shift   = $(PORT_SDC_SHIFT)
HANDOFF_SDC_cecina_llr_func  = $(TOP_SDC_FUNC)
HANDOFF_SDC_cecina_llr_shift = $(TOP_SDC_SHIFT)

# The last view of a level stands for its final netlist and parasitics
HANDOFF_BUILT_llr_port       = $(PORT_VIEWS_LAST)
HANDOFF_BUILT_cecina_llr     = $(TOP_VIEWS_LAST)

# ============================================================================
# Stand-alone constraints
# ============================================================================

# The working constraints are read on the final netlist and parasitics, and
# the timer writes them back with every port delay counted from its clock's
# edge, one file a mode and corner. No file may source a script or name a
# machine path.
define handoff_sdc_rule
$(HANDOFF_SDC_DIR)/$(1)_$(2)_$(3).sdc: $(HANDOFF_BUILT_$(1)) $(HANDOFF_SDC_$(1)_$(2)) $(SEQ_LIBS) \
        flow/handoff_sdc.tcl flow/read_constraints.tcl
	@mkdir -p $$(@D)
	HANDOFF_TOP=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_LEFS="$(HANDOFF_LEFS_$(1))" \
	HANDOFF_LIBS="$(HANDOFF_LIBS_$(1)_$(3))" HANDOFF_NETLIST=$(HANDOFF_NETLIST_$(1)) \
	HANDOFF_SPEF=$(HANDOFF_SPEF_$(1)) HANDOFF_SDC=$(HANDOFF_SDC_$(1)_$(2)) HANDOFF_OUT=$$@ \
	    $(OPENROAD_RUN) flow/handoff_sdc.tcl > $$(basename $$@).log 2>&1 \
	    || { tail -20 $$(basename $$@).log; rm -f $$@; exit 1; }
	@if grep -nE '^[[:space:]]*source[[:space:]]|/opt' $$@; then \
	    echo "handoff: $$@ sources a file or names /opt"; rm -f $$@; exit 1; fi
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

HANDOFF_SDCS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC_DIR)/$(level)_$(mode)_$(corner).sdc)))

.PHONY: handoff-sdc
handoff-sdc: $(HANDOFF_SDCS)

# ============================================================================
# Crossing skew report
# ============================================================================

# The table is drawn from the clock reports of both corners. Reports that
# are missing, or ran on other netlists or parasitics, are made again first.
HANDOFF_CROSSING = $(HANDOFF_WORK_DIR)/crossing_skew.txt
HANDOFF_CLOCK_SESSIONS = $(addprefix $(FLAT_DIR)/,$(FLAT_CLOCK_RUNS))

$(HANDOFF_CROSSING): FORCE scripts/crossing_report.py
	@mkdir -p $(@D)
	@for session in $(HANDOFF_CLOCK_SESSIONS); do \
	    [ -s $$session/crossing_pairs.csv ] && sha256sum --quiet -c $$session/inputs.sha256 > /dev/null 2>&1 \
	        || stale="$$stale $$session"; \
	done; \
	if [ -n "$$stale" ]; then \
	    echo "handoff: clock reports missing or out of date:$$stale"; \
	    $(MAKE) --no-print-directory clock-report || true; \
	fi
	python3 scripts/crossing_report.py --folder $(FLAT_DIR) --corners $(subst clocks_,,$(FLAT_CLOCK_RUNS)) \
	    --levels $(FLAT_INSTANCES) top --limit 80 --text $@.new --csv $(@:.txt=.csv).new > $(@:.txt=.log) 2>&1 \
	    || { cat $(@:.txt=.log); rm -f $@.new $(@:.txt=.csv).new; exit 1; }
	@cmp -s $@.new $@ && cmp -s $(@:.txt=.csv).new $(@:.txt=.csv) && rm -f $@.new $(@:.txt=.csv).new \
	    || { mv -f $@.new $@; mv -f $(@:.txt=.csv).new $(@:.txt=.csv); }

.PHONY: crossing-report
crossing-report: $(HANDOFF_CROSSING)
	@cat $(HANDOFF_CROSSING)

# ============================================================================
# Hand-off folder
# ============================================================================

# GDS, abstract, Liberty at SS, TT and FF, netlist, parasitics and the
# constraints of each mode and corner for both levels, with the reports.
# The top's GDS must hold the partition's layout, and the SRAM cells under
# the name that the integrator's own layout replaces.
HANDOFF_PORT_DIR = $(HANDOFF_DIR)/llr_port
HANDOFF_TOP_DIR  = $(HANDOFF_DIR)/cecina_llr
HANDOFF_REPORTS  = $(HANDOFF_DIR)/reports

$(HANDOFF_MANIFEST): $(PORT_VIEWS_LAST) $(TOP_VIEWS_LAST) $(HANDOFF_SDCS) $(HANDOFF_CROSSING) \
        $(wildcard $(HANDOFF_PHASE)) scripts/handoff_gds.py scripts/handoff_manifest.py
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_PORT_DIR) $(HANDOFF_TOP_DIR) $(HANDOFF_REPORTS)
	cp $(PORT_FINAL_GDS) $(HANDOFF_PORT_DIR)/llr_port.gds
	cp $(PORT_VIEWS_DIR)/llr_port.lef $(PORT_VIEWS_DIR)/llr_port_ss.lib $(PORT_VIEWS_DIR)/llr_port_tt.lib \
	    $(PORT_VIEWS_DIR)/llr_port_ff.lib $(PORT_VIEWS_DIR)/llr_port.v $(PORT_VIEWS_DIR)/llr_port.spef \
	    $(HANDOFF_PORT_DIR)/
	cp $(filter $(HANDOFF_SDC_DIR)/llr_port_%,$(HANDOFF_SDCS)) $(HANDOFF_PORT_DIR)/
	cp $(TOP_FINAL_GDS) $(HANDOFF_TOP_DIR)/cecina_llr.gds
	cp $(TOP_VIEWS_DIR)/cecina_llr.lef $(TOP_VIEWS_DIR)/cecina_llr_ss.lib $(TOP_VIEWS_DIR)/cecina_llr_tt.lib \
	    $(TOP_VIEWS_DIR)/cecina_llr_ff.lib $(HANDOFF_TOP_DIR)/
	cp $(TOP_FINAL_DIR)/final.v $(HANDOFF_TOP_DIR)/cecina_llr.v
	cp $(TOP_FINAL_DIR)/final.spef $(HANDOFF_TOP_DIR)/cecina_llr.spef
	cp $(filter $(HANDOFF_SDC_DIR)/cecina_llr_%,$(HANDOFF_SDCS)) $(HANDOFF_TOP_DIR)/
	@if grep -nE '^[[:space:]]*source[[:space:]]|/opt' $(HANDOFF_PORT_DIR)/*.sdc $(HANDOFF_TOP_DIR)/*.sdc; then \
	    echo "handoff: a constraint file sources a script or names /opt"; rm -rf $(HANDOFF_DIR); exit 1; fi
	cp $(HANDOFF_CROSSING) $(HANDOFF_CROSSING:.txt=.csv) $(HANDOFF_REPORTS)/
	@if [ -f $(HANDOFF_PHASE) ]; then cp $(HANDOFF_PHASE) $(HANDOFF_REPORTS)/; \
	else echo "handoff: no phase-alignment report at $(HANDOFF_PHASE)"; fi
	$(HANDOFF_PYTHON) scripts/handoff_gds.py --top-gds $(HANDOFF_TOP_DIR)/cecina_llr.gds --top cecina_llr \
	    --partition-gds $(HANDOFF_PORT_DIR)/llr_port.gds --partition llr_port --partitions $(words $(FLAT_INSTANCES)) \
	    --macro fakeram_256x128 --macros 16 --report $(HANDOFF_REPORTS)/gds_check.txt \
	    || { rm -rf $(HANDOFF_DIR); exit 1; }
	python3 scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --design cecina_llr --run "$(HANDOFF_RUN_NAME)" \
	    --goals "$(or $(MAKECMDGOALS),handoff)" \
	    --layouts llr_port=$(PORT_FINAL_DIR)/final.odb cecina_llr=$(TOP_FINAL_DIR)/final.odb \
	    --phase-report $(HANDOFF_PHASE) \
	    --reports "GDS check=reports/gds_check.txt" "crossing skew=reports/crossing_skew.txt" \
	    || { rm -rf $(HANDOFF_DIR); exit 1; }

.PHONY: handoff
handoff: $(HANDOFF_MANIFEST)

# ============================================================================
# Plain-timer check of the partition
# ============================================================================

# The hand-off netlist, parasitics and functional constraints at SS are
# timed in OpenSTA alone. The WNS must be the flow's within 1 ps, every
# endpoint's slack that of the working constraints within 1 ps, and
# check_setup clean. The flow's figure is taken afresh from the final
# database in the flow's own timer, on the same hand-off constraints and
# with the gates' inputs timed one at a time. The flow's stages differ from
# the plain timer in two ways that tools/README.rst shows on small cases:
# an output budget that counts from a reference register takes that
# register's arrival from the other side (about 49 ps at SS), and inputs of
# a gate that carry one signal are timed as switching together (10 ps on
# one gate). Both read more pessimistically than the plain timer. The stage
# summary is not used, since it gives each clock the slack of its last path
# group, which is the reset recovery check and not the clock's worst.
HANDOFF_CHECK_SDC  = $(HANDOFF_PORT_DIR)/llr_port_func_ss.sdc
HANDOFF_FLOW_WNS   = $(HANDOFF_CHECK_DIR)/flow/figures.csv
HANDOFF_WORKING    = $(HANDOFF_CHECK_DIR)/working/endpoints.csv

# handoff_session NAME SDC SETTINGS: one session on the hand-off files
handoff_session = rm -rf $(HANDOFF_CHECK_DIR)/$(1) && mkdir -p $(HANDOFF_CHECK_DIR) && \
    CHECK_TOP=llr_port CHECK_LIBS="$(LIB_SLOW)" CHECK_NETLIST=$(HANDOFF_PORT_DIR)/llr_port.v \
    CHECK_SPEF=$(HANDOFF_PORT_DIR)/llr_port.spef CHECK_SDC=$(2) CHECK_OUT=$(HANDOFF_CHECK_DIR)/$(1) $(3) \
    $(HANDOFF_STA_RUN) scripts/handoff_check.tcl > $(HANDOFF_CHECK_DIR)/$(1).log 2>&1

$(HANDOFF_FLOW_WNS): $(HANDOFF_MANIFEST) scripts/handoff_reference.tcl $(PNR_PLAIN_TIMER) \
        flow/llr_port/corners.tcl flow/read_constraints.tcl
	@rm -rf $(@D) && mkdir -p $(@D)
	REFERENCE_DB=$(PORT_FINAL_DIR)/final.odb REFERENCE_SPEF=$(PORT_FINAL_DIR)/final.spef \
	REFERENCE_SDC=$(HANDOFF_CHECK_SDC) REFERENCE_SETTINGS=$(PNR_PLAIN_TIMER) REFERENCE_OUT=$(@D) \
	    $(PNR_RUN) scripts/handoff_reference.tcl > $(@D).log 2>&1 || { tail -20 $(@D).log; rm -f $@; exit 1; }

$(HANDOFF_WORKING): $(HANDOFF_MANIFEST) $(PORT_SDC_FUNC) scripts/handoff_check.tcl
	$(call handoff_session,working,$(PORT_SDC_FUNC),) || { tail -20 $(HANDOFF_CHECK_DIR)/working.log; exit 1; }

.PHONY: handoff-check
handoff-check: $(HANDOFF_FLOW_WNS) $(HANDOFF_WORKING)
	$(call handoff_session,handoff,$(HANDOFF_CHECK_SDC),CHECK_REFERENCE=$(HANDOFF_FLOW_WNS) CHECK_ENDPOINTS=$(HANDOFF_WORKING)); \
	status=$$?; \
	echo "flow:     $$(grep -E '^setup_wns' $(HANDOFF_FLOW_WNS))"; \
	grep -E '^(setup_wns|hold_wns|setup_wns_difference|constraint_findings|endpoint|result)' \
	    $(HANDOFF_CHECK_DIR)/handoff/figures.csv | sed 's/^/hand-off: /'; \
	grep -E '^handoff check:|^Error' $(HANDOFF_CHECK_DIR)/handoff.log; \
	exit $$status

# ============================================================================
# Faults
# ============================================================================

# Each bad input must fail its check with the failure that it is for
HANDOFF_FAULT_DIR = $(HANDOFF_WORK_DIR)/faults

# handoff_caught NAME STATUS FILES PATTERN
handoff_caught = if [ $(2) -eq 0 ]; then echo "fault $(1): not caught"; exit 1; fi; \
    cat $(3) 2>/dev/null | grep -qE $(4) || { echo "fault $(1): failed, but without $(4)"; exit 1; }; \
    echo "fault $(1): caught"

# A port that loses its input delays, and a constraint set that loses the
# late derate
HANDOFF_PATTERN_dropped_delay = 'missing set_input_delay.* sb_rx_valid$$'
HANDOFF_PATTERN_lost_derate   = 'setup WNS .* ps apart'
HANDOFF_FAULT_FILES_dropped_delay = $(HANDOFF_CHECK_DIR)/fault_dropped_delay/constraint_findings.txt
HANDOFF_FAULT_FILES_lost_derate   = $(HANDOFF_CHECK_DIR)/fault_lost_derate.log

.PHONY: handoff-fault handoff-fault-dropped_delay handoff-fault-lost_derate handoff-fault-gds handoff-fault-crossing
handoff-fault: handoff-fault-dropped_delay handoff-fault-lost_derate handoff-fault-gds handoff-fault-crossing

handoff-fault-dropped_delay handoff-fault-lost_derate: handoff-fault-%: $(HANDOFF_FLOW_WNS) $(HANDOFF_WORKING)
	@mkdir -p $(HANDOFF_FAULT_DIR)
	@awk -f tests/cases/handoff_$*.awk $(HANDOFF_CHECK_SDC) > $(HANDOFF_FAULT_DIR)/$*.sdc
	@! cmp -s $(HANDOFF_FAULT_DIR)/$*.sdc $(HANDOFF_CHECK_SDC) || { echo "fault $*: the case changed nothing"; exit 1; }
	@$(call handoff_session,fault_$*,$(HANDOFF_FAULT_DIR)/$*.sdc,CHECK_REFERENCE=$(HANDOFF_FLOW_WNS) CHECK_ENDPOINTS=$(HANDOFF_WORKING)); \
	status=$$?; $(call handoff_caught,$*,$$status,$(HANDOFF_FAULT_FILES_$*),$(HANDOFF_PATTERN_$*))

# An abstract in place of the partition, and SRAM cells under another name
handoff-fault-gds:
	@mkdir -p $(HANDOFF_FAULT_DIR)
	@$(HANDOFF_PYTHON) tests/cases/handoff_gds_abstract.py $(HANDOFF_FAULT_DIR)/top.gds $(HANDOFF_FAULT_DIR)/port.gds
	@$(HANDOFF_PYTHON) scripts/handoff_gds.py --top-gds $(HANDOFF_FAULT_DIR)/top.gds --top cecina_llr \
	    --partition-gds $(HANDOFF_FAULT_DIR)/port.gds --partition llr_port --partitions $(words $(FLAT_INSTANCES)) \
	    --macro fakeram_256x128 --macros 16 --report $(HANDOFF_FAULT_DIR)/gds_check.txt \
	    > $(HANDOFF_FAULT_DIR)/gds.log 2>&1; \
	status=$$?; $(call handoff_caught,gds_partition,$$status,$(HANDOFF_FAULT_DIR)/gds.log,'llr_port .* is empty') && \
	$(call handoff_caught,gds_sram_name,$$status,$(HANDOFF_FAULT_DIR)/gds.log,'holds no cell fakeram_256x128')

# One instance's pairs left out of the SS clock report
handoff-fault-crossing:
	@rm -rf $(HANDOFF_FAULT_DIR)/flat && mkdir -p $(HANDOFF_FAULT_DIR)/flat
	@cp -r $(HANDOFF_CLOCK_SESSIONS) $(HANDOFF_FAULT_DIR)/flat/
	@awk -f tests/cases/handoff_crossing_missing.awk $(FLAT_DIR)/clocks_ss/crossing_pairs.csv \
	    > $(HANDOFF_FAULT_DIR)/flat/clocks_ss/crossing_pairs.csv
	@python3 scripts/crossing_report.py --folder $(HANDOFF_FAULT_DIR)/flat --corners $(subst clocks_,,$(FLAT_CLOCK_RUNS)) \
	    --levels $(FLAT_INSTANCES) top --limit 80 --text $(HANDOFF_FAULT_DIR)/crossing.txt \
	    --csv $(HANDOFF_FAULT_DIR)/crossing.csv > $(HANDOFF_FAULT_DIR)/crossing.log 2>&1; \
	status=$$?; $(call handoff_caught,crossing,$$status,$(HANDOFF_FAULT_DIR)/crossing.log,'u_port3: no crossing pair at ss')
