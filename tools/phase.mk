# ============================================================================
# phase.mk : divided clock start simulation of the final netlists
# ============================================================================

# Both netlists and parasitics are copied first, so that a layout run
# rewriting them meanwhile cannot mix two builds in one report.

PHASE_DIR           = $(BUILD)/phase
PHASE_TOP_NETLIST  ?= $(TOP_FINAL_DIR)/final.v
PHASE_TOP_SPEF     ?= $(TOP_FINAL_DIR)/final.spef
PHASE_PORT_NETLIST ?= $(PORT_FINAL_DIR)/final.v
PHASE_PORT_SPEF    ?= $(PORT_FINAL_DIR)/final.spef
PHASE_INSTANCES     = u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7
PHASE_LEFS          = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)
PHASE_TIMEOUT_S    ?= 300

# The slow corner is simulated on the SDF's late values, the fast one on
# its early values
PHASE_LIBS_ss       = $(LIB_SLOW)
PHASE_LIBS_ff       = $(LIB_FAST)
PHASE_DELAYS_ss     = max
PHASE_DELAYS_ff     = min

# Three cores in all: the two SDF sessions run side by side on two and one
# threads, and the simulations one after the other on three
PHASE_SDF_RUN       = laypnr -no_splash -exit
PHASE_SDF_THREADS_ss = 2
PHASE_SDF_THREADS_ff = 1
PHASE_SIM_THREADS   = 3

# Without -compute_unused_arcs laypnr writes 0 for the asynchronous set and
# reset arcs of the reset synchronizers, which no timing path uses
PHASE_SDF_OPTIONS   = -compute_unused_arcs

PHASE_SIM           = $(SIM_RUN) --timescale 1ns/100fs --threads $(PHASE_SIM_THREADS) \
                      --build-threads $(PHASE_SIM_THREADS)
PHASE_CHECK         = python3 scripts/phase_report.py

# The kit's cell models come as RVT only. The LVT cells share their
# function and pins, so they are RVT copies under the LVT names, without the
# primitives that the INVBUF file already holds.
PHASE_KIT_MODELS    = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

# ============================================================================
# Steps
# ============================================================================

# phase_copy DIR TOP_NETLIST: fresh folder with copies of both levels
phase_copy = rm -rf $(1) && mkdir -p $(1)/in $(1)/models || exit 1; \
    inputs_found=1; \
    for file in $(2) $(PHASE_TOP_SPEF) $(PHASE_PORT_NETLIST) $(PHASE_PORT_SPEF); do \
        [ -s $$file ] || { echo "phase: $$file is missing, run the layout first"; inputs_found=0; }; \
    done; \
    if [ $$inputs_found = 1 ]; then \
        cp $(2) $(1)/in/cecina_llr.v && cp $(PHASE_TOP_SPEF) $(1)/in/cecina_llr.spef && \
        cp $(PHASE_PORT_NETLIST) $(1)/in/llr_port.v && cp $(PHASE_PORT_SPEF) $(1)/in/llr_port.spef || exit 1; \
        sha256sum $(1)/in/* > $(1)/in/inputs.sha256; \
    fi

# phase_inputs DIR TOP_SOURCE: each input named by its source, hashed as copied
phase_inputs = --input $(2)=$(1)/in/cecina_llr.v --input $(PHASE_TOP_SPEF)=$(1)/in/cecina_llr.spef \
    --input $(PHASE_PORT_NETLIST)=$(1)/in/llr_port.v --input $(PHASE_PORT_SPEF)=$(1)/in/llr_port.spef

# phase_models DIR
phase_models = [ -n "$(PHASE_KIT_MODELS)" ] || { echo "phase: no kit cell models"; exit 1; }; \
    for file in $(PHASE_KIT_MODELS); do \
        sed '/^primitive/,/^endprimitive/d' $$file | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g'; \
    done > $(1)/models/cells_lvt.v

# phase_sdf DIR CORNER THREADS: SDF of both levels from the copies. laypnr escapes
# the slash after a partition instance (u_port0\/), which would make each
# partition cell a top cell of that name, so the escape is taken out.
phase_sdf = mkdir -p $(1)/$(2) && \
    PHASE_LEFS="$(PHASE_LEFS)" PHASE_LIBS="$(PHASE_LIBS_$(2))" PHASE_SDC=$(TOP_SDC_FUNC) \
    PHASE_TOP_NETLIST=$(1)/in/cecina_llr.v PHASE_TOP_SPEF=$(1)/in/cecina_llr.spef \
    PHASE_PORT_NETLIST=$(1)/in/llr_port.v PHASE_PORT_SPEF=$(1)/in/llr_port.spef \
    PHASE_INSTANCES="$(PHASE_INSTANCES)" PHASE_SDF=$(1)/$(2)/written.sdf PHASE_SDF_OPTIONS="$(PHASE_SDF_OPTIONS)" \
    $(PHASE_SDF_RUN) -threads $(3) tests/phase/phase_sdf.tcl > $(1)/$(2)/sdf.log 2>&1 && \
    sed -E 's:\b(u_port[0-7])\\/:\1/:g' $(1)/$(2)/written.sdf > $(1)/$(2)/cecina_llr.sdf && \
    rm $(1)/$(2)/written.sdf && \
    grep -hF '(WIDTH' $(1)/$(2)/cecina_llr.sdf > $(1)/$(2)/widths.txt; \
    status=$$?; echo $$status > $(1)/$(2)/sdf_status; \
    if [ $$status -ne 0 ]; then echo "phase $(2): SDF not written, see $(1)/$(2)/sdf.log"; \
        grep -E '^(Error|\[ERROR)' $(1)/$(2)/sdf.log | head -5; fi

# phase_sim DIR CORNER NETLIST: exit status in CORNER/status, none where
# the SDF is missing
phase_sim = if [ -s $(1)/$(2)/cecina_llr.sdf ]; then \
        start=$$(date +%s); \
        timeout $(PHASE_TIMEOUT_S) $(PHASE_SIM) --top phase_tb \
            -sdf $(PHASE_DELAYS_$(2)):phase_tb.u_dut=$(1)/$(2)/cecina_llr.sdf -tchk_report $(1)/$(2)/tchk.txt \
            -f tests/phase/files.f \
            $(PHASE_KIT_MODELS) $(1)/models/cells_lvt.v $(1)/in/llr_port.v $(3) \
            > $(1)/$(2)/sim.log 2>&1; \
        echo $$? > $(1)/$(2)/status; \
        echo "phase $(2): simulation exit $$(cat $(1)/$(2)/status), $$(( $$(date +%s) - start )) s"; \
    else \
        echo "phase $(2): not simulated, no SDF"; \
    fi

# ============================================================================
# Report
# ============================================================================

.PHONY: phase-report phase-report-fault

phase-report: $(SEQ_LIBS)
	@report_start=$$(date +%s); \
	$(call phase_copy,$(PHASE_DIR),$(PHASE_TOP_NETLIST)); \
	if [ $$inputs_found = 1 ]; then \
	    $(call phase_models,$(PHASE_DIR)); \
	    ( $(call phase_sdf,$(PHASE_DIR),ss,$(PHASE_SDF_THREADS_ss)) ) & \
	    ( $(call phase_sdf,$(PHASE_DIR),ff,$(PHASE_SDF_THREADS_ff)) ) & \
	    wait; \
	    $(call phase_sim,$(PHASE_DIR),ss,$(PHASE_DIR)/in/cecina_llr.v); \
	    $(call phase_sim,$(PHASE_DIR),ff,$(PHASE_DIR)/in/cecina_llr.v); \
	fi; \
	$(PHASE_CHECK) --run ss:$(PHASE_DIR)/ss:$(PHASE_DELAYS_ss) --run ff:$(PHASE_DIR)/ff:$(PHASE_DELAYS_ff) \
	    $(call phase_inputs,$(PHASE_DIR),$(PHASE_TOP_NETLIST)) --out $(PHASE_DIR)/phase_report.txt; status=$$?; \
	echo "phase-report: $$(( $$(date +%s) - report_start )) s"; \
	exit $$status

# ============================================================================
# Fault
# ============================================================================

# The top netlist gets one more synchronizer stage before the phase counter
# (tests/cases/phase_late_release.awk), which the good netlist's SDF times
# but for the two added cells. Every divided clock must then start on edge
# 7 in every case, and nothing else may fail: six cases of 34 points.
PHASE_FAULT_DIR    = $(PHASE_DIR)/fault
PHASE_FAULT_CASE   = tests/cases/phase_late_release.awk
PHASE_FAULT_STARTS = 204

phase-report-fault: $(SEQ_LIBS)
	@$(call phase_copy,$(PHASE_FAULT_DIR),$(PHASE_TOP_NETLIST)); \
	[ $$inputs_found = 1 ] || exit 1; \
	awk -f $(PHASE_FAULT_CASE) $(PHASE_FAULT_DIR)/in/cecina_llr.v > $(PHASE_FAULT_DIR)/in/late_release.v || exit 1; \
	$(call phase_models,$(PHASE_FAULT_DIR)); \
	$(call phase_sdf,$(PHASE_FAULT_DIR),ss,$(PHASE_SIM_THREADS)); \
	$(call phase_sim,$(PHASE_FAULT_DIR),ss,$(PHASE_FAULT_DIR)/in/late_release.v); \
	$(PHASE_CHECK) --run ss:$(PHASE_FAULT_DIR)/ss:$(PHASE_DELAYS_ss) --allow-unannotated 2 \
	    $(call phase_inputs,$(PHASE_FAULT_DIR),$(PHASE_TOP_NETLIST)) \
	    --input $(PHASE_FAULT_CASE)=$(PHASE_FAULT_DIR)/in/late_release.v --out $(PHASE_FAULT_DIR)/phase_report.txt \
	    > $(PHASE_FAULT_DIR)/check.log 2>&1; status=$$?; \
	tail -1 $(PHASE_FAULT_DIR)/check.log; \
	failures=$$(grep -c '^  FAIL ' $(PHASE_FAULT_DIR)/phase_report.txt); \
	late=$$(grep -c '^  FAIL ss: .* starts on edge 7, expected 6$$' $(PHASE_FAULT_DIR)/phase_report.txt); \
	if [ $$status -eq 1 ] && [ "$$late" = $(PHASE_FAULT_STARTS) ] && [ "$$failures" = "$$late" ]; then \
	    echo "phase-report-fault: PASS, all $$late starts one clk_lnk edge late are failed"; \
	else \
	    echo "phase-report-fault: FAIL, exit $$status with $$late late starts in $$failures failures," \
	        "$(PHASE_FAULT_STARTS) late starts and nothing else expected"; \
	    exit 1; \
	fi
