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
# A failing clock report, a pair over the limit or a table that cannot be
# read stops the hand-off, and the previous table is removed.
HANDOFF_CROSSING = $(HANDOFF_WORK_DIR)/crossing_skew.txt
HANDOFF_CROSSING_LIMIT = 80
HANDOFF_CLOCK_SESSIONS = $(addprefix $(FLAT_DIR)/,$(FLAT_CLOCK_RUNS))

$(HANDOFF_CROSSING): FORCE scripts/crossing_report.py
	@mkdir -p $(@D)
	@for session in $(HANDOFF_CLOCK_SESSIONS); do \
	    [ -s $$session/crossing_pairs.csv ] && sha256sum --quiet -c $$session/inputs.sha256 > /dev/null 2>&1 \
	        || stale="$$stale $$session"; \
	done; \
	if [ -n "$$stale" ]; then \
	    echo "handoff: clock reports missing or out of date:$$stale"; \
	    $(MAKE) --no-print-directory clock-report || { echo "handoff: the clock report fails"; exit 1; }; \
	else \
	    python3 scripts/flat_summary.py clocks --folder $(FLAT_DIR) --runs $(FLAT_CLOCK_RUNS) > $(@D)/clock_summary.log \
	        || { cat $(@D)/clock_summary.log; echo "handoff: the clock report fails"; exit 1; }; \
	fi
	python3 scripts/crossing_report.py --folder $(FLAT_DIR) --corners $(subst clocks_,,$(FLAT_CLOCK_RUNS)) \
	    --levels $(FLAT_INSTANCES) top --limit $(HANDOFF_CROSSING_LIMIT) --text $@.new --csv $(@:.txt=.csv).new \
	    > $(@:.txt=.log) 2>&1 \
	    || { cat $(@:.txt=.log); rm -f $@ $(@:.txt=.csv) $@.new $(@:.txt=.csv).new; exit 1; }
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
# Plain-timer check of both levels
# ============================================================================

# The hand-off netlist, parasitics and functional constraints of each level
# at SS are timed in OpenSTA alone, the top with the partition and SRAMs as
# Liberty cells. The WNS must be the flow's within 1 ps, every endpoint's
# slack that of the working constraints within 1 ps, and check_setup clean.
# The flow's figure is taken afresh from the level's final database in the
# flow's own timer, on the same hand-off constraints and with the gates'
# inputs timed one at a time. The flow's stages differ from the plain timer
# in three ways that tools/README.rst shows: an output budget that counts
# from a reference register takes that register's arrival from the other
# side (about 49 ps at SS), inputs of a gate that carry one signal are
# timed as switching together (10 ps on one gate), and a port path whose
# delay includes a generated clock's insertion gets no reconvergence credit
# (13 ps on the top's clk_fab ports). All three read more pessimistically
# than the plain timer. No setting of the flow's timer removes the third,
# so the top's check fails wherever such a port path is the flow's worst.
# The stage summary is not used, since it gives each clock the slack of its
# last path group, which is the reset recovery check and not the clock's
# worst.
HANDOFF_CHECK_LEVELS = llr_port cecina_llr

# Inputs and results by level
HANDOFF_CHECK_OUT_llr_port           = $(HANDOFF_CHECK_DIR)
HANDOFF_CHECK_OUT_cecina_llr         = $(HANDOFF_CHECK_DIR)/cecina_llr
HANDOFF_CHECK_LIBS_llr_port          = $(LIB_SLOW)
HANDOFF_CHECK_LIBS_cecina_llr        = $(LIB_SLOW) $(HANDOFF_PORT_DIR)/llr_port_ss.lib
HANDOFF_CHECK_NETLIST_llr_port       = $(HANDOFF_PORT_DIR)/llr_port.v
HANDOFF_CHECK_NETLIST_cecina_llr     = $(HANDOFF_TOP_DIR)/cecina_llr.v
HANDOFF_CHECK_SPEF_llr_port          = $(HANDOFF_PORT_DIR)/llr_port.spef
HANDOFF_CHECK_SPEF_cecina_llr        = $(HANDOFF_TOP_DIR)/cecina_llr.spef
HANDOFF_CHECK_SDC_llr_port           = $(HANDOFF_PORT_DIR)/llr_port_func_ss.sdc
HANDOFF_CHECK_SDC_cecina_llr         = $(HANDOFF_TOP_DIR)/cecina_llr_func_ss.sdc
HANDOFF_WORKING_SDC_llr_port         = $(PORT_SDC_FUNC)
HANDOFF_WORKING_SDC_cecina_llr       = $(TOP_SDC_FUNC)
HANDOFF_REFERENCE_CORNERS_llr_port   = flow/llr_port/corners.tcl
HANDOFF_REFERENCE_CORNERS_cecina_llr = flow/cecina_llr/corners.tcl
HANDOFF_REFERENCE_DB_llr_port        = $(PORT_FINAL_DIR)/final.odb
HANDOFF_REFERENCE_DB_cecina_llr      = $(TOP_FINAL_DIR)/final.odb
HANDOFF_REFERENCE_SPEF_llr_port      = $(PORT_FINAL_DIR)/final.spef
HANDOFF_REFERENCE_SPEF_cecina_llr    = $(TOP_FINAL_DIR)/final.spef

HANDOFF_FLOW_WNS_llr_port            = $(HANDOFF_CHECK_OUT_llr_port)/flow/figures.csv
HANDOFF_FLOW_WNS_cecina_llr          = $(HANDOFF_CHECK_OUT_cecina_llr)/flow/figures.csv
HANDOFF_WORKING_llr_port             = $(HANDOFF_CHECK_OUT_llr_port)/working/endpoints.csv
HANDOFF_WORKING_cecina_llr           = $(HANDOFF_CHECK_OUT_cecina_llr)/working/endpoints.csv
HANDOFF_SESSION_TIME                 = /usr/bin/time -f '%e s, %M kB' -o

# handoff_session LEVEL NAME SDC SETTINGS: one session on the hand-off files
handoff_session = rm -rf $(HANDOFF_CHECK_OUT_$(1))/$(2) && mkdir -p $(HANDOFF_CHECK_OUT_$(1)) && \
    CHECK_TOP=$(1) CHECK_LIBS="$(HANDOFF_CHECK_LIBS_$(1))" CHECK_NETLIST=$(HANDOFF_CHECK_NETLIST_$(1)) \
    CHECK_SPEF=$(HANDOFF_CHECK_SPEF_$(1)) CHECK_SDC=$(3) CHECK_OUT=$(HANDOFF_CHECK_OUT_$(1))/$(2) $(4) \
    $(HANDOFF_SESSION_TIME) $(HANDOFF_CHECK_OUT_$(1))/$(2).time \
    $(HANDOFF_STA_RUN) scripts/handoff_check.tcl > $(HANDOFF_CHECK_OUT_$(1))/$(2).log 2>&1

# handoff_check_rules LEVEL: the flow's figures and the working session
define handoff_check_rules
$(HANDOFF_FLOW_WNS_$(1)): $(HANDOFF_MANIFEST) scripts/handoff_reference.tcl $(PNR_PLAIN_TIMER) \
        $(HANDOFF_REFERENCE_CORNERS_$(1)) flow/read_constraints.tcl
	@rm -rf $$(@D) && mkdir -p $$(@D)
	REFERENCE_CORNERS=$(HANDOFF_REFERENCE_CORNERS_$(1)) REFERENCE_DB=$(HANDOFF_REFERENCE_DB_$(1)) \
	REFERENCE_SPEF=$(HANDOFF_REFERENCE_SPEF_$(1)) REFERENCE_SDC=$(HANDOFF_CHECK_SDC_$(1)) \
	REFERENCE_SETTINGS=$(PNR_PLAIN_TIMER) REFERENCE_OUT=$$(@D) $(HANDOFF_SESSION_TIME) $$(@D).time \
	    $(PNR_RUN) scripts/handoff_reference.tcl > $$(@D).log 2>&1 || { tail -20 $$(@D).log; rm -f $$@; exit 1; }

$(HANDOFF_WORKING_$(1)): $(HANDOFF_MANIFEST) $(HANDOFF_WORKING_SDC_$(1)) scripts/handoff_check.tcl
	$$(call handoff_session,$(1),working,$(HANDOFF_WORKING_SDC_$(1)),) \
	    || { tail -20 $(HANDOFF_CHECK_OUT_$(1))/working.log; exit 1; }
endef

$(foreach level,$(HANDOFF_CHECK_LEVELS),$(eval $(call handoff_check_rules,$(level))))

# handoff_verdict LEVEL: the hand-off session of one level against the
# flow's figures and the working session, with the figures it compares
handoff_verdict = echo "handoff check of $(1)"; \
    $(call handoff_session,$(1),handoff,$(HANDOFF_CHECK_SDC_$(1)),\
        CHECK_REFERENCE=$(HANDOFF_FLOW_WNS_$(1)) CHECK_ENDPOINTS=$(HANDOFF_WORKING_$(1))); \
    status=$$?; \
    echo "flow:     $$(grep -E '^setup_wns' $(HANDOFF_FLOW_WNS_$(1)))"; \
    grep -E '^(setup_wns|hold_wns|setup_wns_difference|constraint_findings|endpoint|result)' \
        $(HANDOFF_CHECK_OUT_$(1))/handoff/figures.csv | sed 's/^/hand-off: /'; \
    grep -E '^handoff check:|^Error' $(HANDOFF_CHECK_OUT_$(1))/handoff.log; \
    for session in flow working handoff; do \
        echo "time:     $$session $$(cat $(HANDOFF_CHECK_OUT_$(1))/$$session.time 2>/dev/null | tail -1)"; \
    done

# Both levels are checked, whatever the first one gives
.PHONY: handoff-check
handoff-check: $(foreach level,$(HANDOFF_CHECK_LEVELS),$(HANDOFF_FLOW_WNS_$(level)) $(HANDOFF_WORKING_$(level)))
	@failed=; \
	$(foreach level,$(HANDOFF_CHECK_LEVELS),\
	    $(call handoff_verdict,$(level)); [ $$status -eq 0 ] || failed="$$failed $(level)";) \
	if [ -n "$$failed" ]; then echo "handoff-check: FAIL:$$failed"; exit 1; fi; \
	echo "handoff-check: PASS"

# One level each, as steps of make signoff
define handoff_check_step
.PHONY: handoff-check-$(1)
handoff-check-$(1): $(HANDOFF_FLOW_WNS_$(2)) $(HANDOFF_WORKING_$(2))
	@$$(call handoff_verdict,$(2)); \
	if [ $$$$status -ne 0 ]; then echo "handoff-check-$(1): FAIL: $(2)"; exit 1; fi; \
	echo "handoff-check-$(1): PASS"
endef

$(eval $(call handoff_check_step,port,llr_port))
$(eval $(call handoff_check_step,top,cecina_llr))

# ============================================================================
# Faults
# ============================================================================

# Each bad input must fail its check with the failure that it is for
HANDOFF_FAULT_DIR = $(HANDOFF_WORK_DIR)/faults

# handoff_caught NAME STATUS FILES PATTERN
handoff_caught = if [ $(2) -eq 0 ]; then echo "fault $(1): not caught"; exit 1; fi; \
    cat $(3) 2>/dev/null | grep -qE $(4) || { echo "fault $(1): failed, but without $(4)"; exit 1; }; \
    echo "fault $(1): caught"

# At each level a port that loses its input delays, and at the partition a
# constraint set that loses the late derate
HANDOFF_TIMING_FAULTS = dropped_delay lost_derate top_dropped_delay

HANDOFF_LEVEL_dropped_delay       = llr_port
HANDOFF_LEVEL_lost_derate         = llr_port
HANDOFF_LEVEL_top_dropped_delay   = cecina_llr
HANDOFF_CASE_dropped_delay        = -v port=sb_rx_valid -f tests/cases/handoff_dropped_delay.awk
HANDOFF_CASE_lost_derate          = -f tests/cases/handoff_lost_derate.awk
HANDOFF_CASE_top_dropped_delay    = -v port=ahb_hwrite -f tests/cases/handoff_dropped_delay.awk
HANDOFF_PATTERN_dropped_delay     = 'missing set_input_delay.* sb_rx_valid$$'
HANDOFF_PATTERN_lost_derate       = 'setup WNS .* ps apart'
HANDOFF_PATTERN_top_dropped_delay = 'missing set_input_delay.* ahb_hwrite$$'
HANDOFF_FAULT_FILES_dropped_delay     = $(HANDOFF_CHECK_OUT_llr_port)/fault_dropped_delay/constraint_findings.txt
HANDOFF_FAULT_FILES_lost_derate       = $(HANDOFF_CHECK_OUT_llr_port)/fault_lost_derate.log
HANDOFF_FAULT_FILES_top_dropped_delay = $(HANDOFF_CHECK_OUT_cecina_llr)/fault_top_dropped_delay/constraint_findings.txt

.PHONY: handoff-fault handoff-fault-gds handoff-fault-crossing $(addprefix handoff-fault-,$(HANDOFF_TIMING_FAULTS))
handoff-fault: $(addprefix handoff-fault-,$(HANDOFF_TIMING_FAULTS)) handoff-fault-gds handoff-fault-crossing

# handoff_fault_rule FAULT LEVEL: the level's hand-off constraints with one
# case applied, in a hand-off session of their own
define handoff_fault_rule
handoff-fault-$(1): $(HANDOFF_FLOW_WNS_$(2)) $(HANDOFF_WORKING_$(2))
	@mkdir -p $(HANDOFF_FAULT_DIR)
	@awk $(HANDOFF_CASE_$(1)) $(HANDOFF_CHECK_SDC_$(2)) > $(HANDOFF_FAULT_DIR)/$(1).sdc
	@! cmp -s $(HANDOFF_FAULT_DIR)/$(1).sdc $(HANDOFF_CHECK_SDC_$(2)) || { echo "fault $(1): the case changed nothing"; exit 1; }
	@$$(call handoff_session,$(2),fault_$(1),$(HANDOFF_FAULT_DIR)/$(1).sdc,\
	    CHECK_REFERENCE=$(HANDOFF_FLOW_WNS_$(2)) CHECK_ENDPOINTS=$(HANDOFF_WORKING_$(2))); \
	status=$$$$?; $$(call handoff_caught,$(1),$$$$status,$$(HANDOFF_FAULT_FILES_$(1)),$$(HANDOFF_PATTERN_$(1)))
endef

$(foreach fault,$(HANDOFF_TIMING_FAULTS),$(eval $(call handoff_fault_rule,$(fault),$(HANDOFF_LEVEL_$(fault)))))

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

# Each fault is planted in a copy of the clock sessions: u_port3's pairs
# left out at SS, and one pair of u_port5 at FF moved just over the limit.
# The unchanged copy must pass, so that each fault fails for its own reason.
# Without a layout, HANDOFF_CROSSING_SOURCE=tests/cases/handoff_crossing
# runs them on a small case whose sessions list their own tables as inputs
# and hold one pair at exactly the limit.
HANDOFF_CROSSING_SOURCE ?= $(FLAT_DIR)
HANDOFF_CROSSING_FAULT_DIR = $(HANDOFF_FAULT_DIR)/crossing
HANDOFF_CROSSING_OVER = -v level=u_port5 -v skew=$(HANDOFF_CROSSING_LIMIT).01 -f tests/cases/handoff_crossing_over.awk
HANDOFF_PATTERN_crossing_missing = 'u_port3: no crossing pair at ss'
HANDOFF_PATTERN_crossing_over    = 'u_port5 at ff: 1 of [0-9]+ pairs over the limit of $(HANDOFF_CROSSING_LIMIT) ps, worst $(HANDOFF_CROSSING_LIMIT)\.01 ps'

# handoff_crossing_case NAME: the report on one copy, its exit status in status
handoff_crossing_case = python3 scripts/crossing_report.py --folder $(HANDOFF_CROSSING_FAULT_DIR)/$(1) \
    --corners $(subst clocks_,,$(FLAT_CLOCK_RUNS)) --levels $(FLAT_INSTANCES) top --limit $(HANDOFF_CROSSING_LIMIT) \
    --text $(HANDOFF_CROSSING_FAULT_DIR)/$(1).txt --csv $(HANDOFF_CROSSING_FAULT_DIR)/$(1).csv \
    > $(HANDOFF_CROSSING_FAULT_DIR)/$(1).log 2>&1; status=$$?

handoff-fault-crossing:
	@rm -rf $(HANDOFF_CROSSING_FAULT_DIR)
	@for name in clean missing over; do \
	    mkdir -p $(HANDOFF_CROSSING_FAULT_DIR)/$$name && \
	    cp -r $(addprefix $(HANDOFF_CROSSING_SOURCE)/,$(FLAT_CLOCK_RUNS)) $(HANDOFF_CROSSING_FAULT_DIR)/$$name/ || exit 1; \
	done

	@awk -f tests/cases/handoff_crossing_missing.awk $(HANDOFF_CROSSING_SOURCE)/clocks_ss/crossing_pairs.csv \
	    > $(HANDOFF_CROSSING_FAULT_DIR)/missing/clocks_ss/crossing_pairs.csv
	@for table in crossing_pairs figures; do \
	    awk $(HANDOFF_CROSSING_OVER) $(HANDOFF_CROSSING_SOURCE)/clocks_ff/$$table.csv \
	        > $(HANDOFF_CROSSING_FAULT_DIR)/over/clocks_ff/$$table.csv || exit 1; \
	done
	@for name in missing/clocks_ss over/clocks_ff; do \
	    ! diff -rq $(HANDOFF_CROSSING_FAULT_DIR)/clean/$${name#*/} $(HANDOFF_CROSSING_FAULT_DIR)/$$name > /dev/null \
	        || { echo "fault crossing_$${name%%/*}: the case changed nothing"; exit 1; }; \
	done

	@$(call handoff_crossing_case,clean); \
	if [ $$status -ne 0 ]; then cat $(HANDOFF_CROSSING_FAULT_DIR)/clean.log; \
	    echo "fault crossing: the unchanged sessions fail"; exit 1; fi; \
	echo "fault crossing: the unchanged sessions pass"
	@$(call handoff_crossing_case,missing); \
	$(call handoff_caught,crossing_missing,$$status,$(HANDOFF_CROSSING_FAULT_DIR)/missing.log,$(HANDOFF_PATTERN_crossing_missing))
	@$(call handoff_crossing_case,over); \
	$(call handoff_caught,crossing_over,$$status,$(HANDOFF_CROSSING_FAULT_DIR)/over.log,$(HANDOFF_PATTERN_crossing_over))
