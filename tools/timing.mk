# ============================================================================
# timing.mk : flat timing and clock reports of both levels
# ============================================================================

# ============================================================================
# Inputs
# ============================================================================

FLAT_DIR          = $(BUILD)/flat
FLAT_THREADS      = 4
# Flat timing runs in OpenSTA, since laypnr gives port paths with a
# reference pin no reconvergence credit (Tools, section 6). The clock
# reports read only arrivals, which agree in both, and run in laypnr.
FLAT_RUN          = sta -threads $(FLAT_THREADS) -no_splash -exit
CLOCK_RUN         = laypnr -threads $(FLAT_THREADS) -no_splash -exit
FLAT_LOCK         = $(FLAT_DIR)/.sessions.lock

FLAT_TOP_NETLIST  = $(BUILD)/cecina_llr/final/final.v
FLAT_TOP_SPEF     = $(BUILD)/cecina_llr/final/final.spef
FLAT_PORT_NETLIST = $(BUILD)/llr_port/final/final.v
FLAT_PORT_SPEF    = $(BUILD)/llr_port/final/final.spef
FLAT_INSTANCES    = u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7
FLAT_LEFS         = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                    $(PLATFORM_DIR)/lef/fakeram_256x128.lef

FLAT_SDC_func     = $(TOP_SDC_FUNC)
FLAT_SDC_shift    = $(TOP_SDC_SHIFT)
FLAT_LIBS_ss      = $(LIB_SLOW)
FLAT_LIBS_ff      = $(LIB_FAST)

FLAT_TIMING_RUNS  = func_ss func_ff shift_ss shift_ff
FLAT_CLOCK_RUNS   = clocks_ss clocks_ff

# flat_session SCRIPT MODE CORNER SDC OUT TOOL: one session, its log and exit
# status in OUT. Earlier results are removed first, so that none is read
# as this run's.
flat_session = rm -rf $(5) && mkdir -p $(5) && \
    { sha256sum $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PORT_NETLIST) $(FLAT_PORT_SPEF) \
          $(sort $(4) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT)) > $(5)/inputs.sha256 2>&1 || true; } && \
    FLAT_LEFS="$(FLAT_LEFS)" FLAT_LIBS="$(FLAT_LIBS_$(3))" FLAT_SDC=$(4) FLAT_MODE=$(2) FLAT_CORNER=$(3) \
    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
    FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) FLAT_PORT_SPEF=$(FLAT_PORT_SPEF) \
    FLAT_INSTANCES="$(FLAT_INSTANCES)" FLAT_OUT=$(5) \
    /usr/bin/time -f '%e s, %M kB' -o $(5)/time.txt $(6) $(1) > $(5)/run.log 2>&1; \
    status=$$?; echo $$status > $(5)/status; \
    echo "$(notdir $(5)): exit $$status, $$(tail -1 $(5)/time.txt)"; \
    grep -E '^(flat timing|clock report) .*: (PASS|FAIL)|^Error' $(5)/run.log | cut -c1-400; \
    exit $$status

# ============================================================================
# Sessions
# ============================================================================

# One session for each mode and corner. They run two at a time under one
# lock, so that two sessions of four threads never become more.
.PHONY: $(addprefix flat-session-,$(FLAT_TIMING_RUNS) $(FLAT_CLOCK_RUNS))

$(addprefix flat-session-func_,ss ff): flat-session-func_%: $(SEQ_LIBS)
	@$(call flat_session,scripts/flat_timing.tcl,func,$*,$(FLAT_SDC_func),$(FLAT_DIR)/func_$*,$(FLAT_RUN))

$(addprefix flat-session-shift_,ss ff): flat-session-shift_%: $(SEQ_LIBS)
	@$(call flat_session,scripts/flat_timing.tcl,shift,$*,$(FLAT_SDC_shift),$(FLAT_DIR)/shift_$*,$(FLAT_RUN))

$(addprefix flat-session-clocks_,ss ff): flat-session-clocks_%: $(SEQ_LIBS)
	@$(call flat_session,scripts/clock_report.tcl,func,$*,$(FLAT_SDC_func),$(FLAT_DIR)/clocks_$*,$(CLOCK_RUN))

# ============================================================================
# Checks
# ============================================================================

# Every session runs, so all reports are written, and the summary fails
# where any session failed or left no result.
.PHONY: flat-timing clock-report
flat-timing: $(SEQ_LIBS)
	@mkdir -p $(FLAT_DIR)
	@flock $(FLAT_LOCK) $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j2 $(addprefix flat-session-,$(FLAT_TIMING_RUNS)) || true
	@python3 scripts/flat_summary.py timing --folder $(FLAT_DIR) --runs $(FLAT_TIMING_RUNS)

clock-report: $(SEQ_LIBS)
	@mkdir -p $(FLAT_DIR)
	@flock $(FLAT_LOCK) $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j2 $(addprefix flat-session-,$(FLAT_CLOCK_RUNS)) || true
	@python3 scripts/flat_summary.py clocks --folder $(FLAT_DIR) --runs $(FLAT_CLOCK_RUNS)

# ============================================================================
# Faults
# ============================================================================

# Each bad input must fail its session, and the failure must be the one
# that the case is for: every pattern is looked for in the session's log and
# figures. A case that passes, or fails for another reason, fails here.
FLAT_FAULT_DIR = $(FLAT_DIR)/faults

# flat_fault CASE SESSION PATTERNS SETTINGS
flat_fault = mkdir -p $(FLAT_FAULT_DIR) && \
    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(2) \
        FLAT_DIR=$(FLAT_FAULT_DIR)/$(1) $(4) > $(FLAT_FAULT_DIR)/$(1).log 2>&1; \
    folder=$(FLAT_FAULT_DIR)/$(1)/$(patsubst flat-session-%,%,$(2)); \
    if [ "$$(cat $$folder/status 2>/dev/null)" = 0 ]; then echo "fault $(1): not caught"; exit 1; fi; \
    for pattern in $(3); do \
        cat $$folder/run.log $$folder/figures.csv 2>/dev/null | grep -qE "$$pattern" \
            || { echo "fault $(1): failed, but without $$pattern"; exit 1; }; \
    done; \
    echo "fault $(1): caught"

FLAT_TIMING_FAULTS = late_gates stopped_clock dropped_net absent_netlist
FLAT_CLOCK_FAULTS  = late_gate_clocks no_link_clock late_sram_clock stray_sram_clock

.PHONY: flat-timing-fault clock-report-fault $(addprefix flat-fault-,$(FLAT_TIMING_FAULTS) $(FLAT_CLOCK_FAULTS))

FLAT_LATE_GATES_PATTERNS    = '(setup|hold)_failing_ends,[1-9]' 'func,ss,result,FAIL'
FLAT_STOPPED_CLOCK_PATTERNS = 'constraint_findings,[1-9]' 'of: There are [0-9]+ unconstrained endpoints'

flat-fault-late_gates:
	@$(call flat_fault,$(patsubst flat-fault-%,%,$@),flat-session-func_ss,$(FLAT_LATE_GATES_PATTERNS),FLAT_SDC_func=tests/cases/flat_late_gates.sdc)

flat-fault-stopped_clock:
	@$(call flat_fault,$(patsubst flat-fault-%,%,$@),flat-session-func_ss,$(FLAT_STOPPED_CLOCK_PATTERNS),FLAT_SDC_func=tests/cases/flat_stopped_clock.sdc)

flat-fault-dropped_net:
	@mkdir -p $(FLAT_FAULT_DIR)
	@awk -f tests/cases/flat_drop_net.awk $(FLAT_PORT_SPEF) > $(FLAT_FAULT_DIR)/dropped_net.spef
	@$(call flat_fault,$(patsubst flat-fault-%,%,$@),flat-session-func_ss,'missing input: no parasitics for [1-9]',FLAT_PORT_SPEF=$(FLAT_FAULT_DIR)/dropped_net.spef)

flat-fault-absent_netlist:
	@$(call flat_fault,$(patsubst flat-fault-%,%,$@),flat-session-func_ss,'missing input: .*absent\.v',FLAT_TOP_NETLIST=$(FLAT_FAULT_DIR)/absent.v)

flat-fault-late_gate_clocks:
	@$(call flat_fault,$(patsubst flat-fault-%,%,$@),flat-session-clocks_ss,$(FLAT_CLOCK_FAULT_PATTERNS),FLAT_SDC_func=tests/cases/flat_late_gates.sdc)

# At FF, where every figure of the clean layout passes
flat-fault-late_sram_clock:
	@$(call flat_fault,$(patsubst flat-fault-%,%,$@),flat-session-clocks_ff,$(FLAT_LATE_SRAM_PATTERNS),FLAT_SDC_func=tests/cases/flat_late_sram_clock.sdc)

flat-fault-stray_sram_clock:
	@$(call flat_fault,$(patsubst flat-fault-%,%,$@),flat-session-clocks_ss,$(FLAT_STRAY_SRAM_PATTERNS),FLAT_SDC_func=tests/cases/flat_stray_sram_clock.sdc)

# The shift mode's constraints have no clk_lnk and no divided clock, so no
# functional figure can be computed, and each must fail as such
flat-fault-no_link_clock:
	@$(call flat_fault,$(patsubst flat-fault-%,%,$@),flat-session-clocks_ss,$(FLAT_NO_LINK_PATTERNS),FLAT_SDC_func=$(TOP_SDC_SHIFT))

FLAT_NO_LINK_PATTERNS = $(foreach level,$(FLAT_INSTANCES) top,'crossing skew $(level): no crossing pair found') \
                        $(foreach domain,lnk fab sb,'domain $(domain): no register found' \
                                                    'port spread $(domain): no port register found')

# The late SRAM pin must fail its own line and the figures of lnk
FLAT_LATE_SRAM_PATTERNS = 'sram_insertion,lnk,.*FAIL' 'sram_skew,lnk,.*FAIL' ',insertion,lnk,.*FAIL' \
                          ',domain_skew,lnk,.*FAIL' 'u_bank5_odd\.u_macro/clk \(clk_lnk\)'

FLAT_STRAY_SRAM_PATTERNS = 'sram_pins,lnk,15,16,FAIL' 'SRAM clock pins: 15 of 16 found'

# Every clock figure of the slowed branches must fail at SS
FLAT_CLOCK_FAULT_PATTERNS = $(foreach key,u_port3 u_port5 u_port6,'crossing_skew,$(key),.*FAIL') \
                            $(foreach key,lnk fab sb,',insertion,$(key),.*FAIL' ',domain_skew,$(key),.*FAIL') \
                            'port_spread,clk_lnk,.*FAIL' 'port_spread,clk_fab,.*FAIL'

flat-timing-fault: $(SEQ_LIBS)
	@mkdir -p $(FLAT_FAULT_DIR)
	@flock $(FLAT_LOCK) $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j2 \
	    $(addprefix flat-fault-,$(FLAT_TIMING_FAULTS))

clock-report-fault: $(SEQ_LIBS)
	@mkdir -p $(FLAT_FAULT_DIR)
	@flock $(FLAT_LOCK) $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j2 \
	    $(addprefix flat-fault-,$(FLAT_CLOCK_FAULTS))
