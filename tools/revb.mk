# ============================================================================
# revb.mk : synthesis and ECO session of revision B
# ============================================================================

# Revision B is synthesized from the patched copy by the released script and
# settings, so that only the change differs from the released netlist.
REVB_SYNTH_DIR    = $(REVB_DIR)/synth
REVB_NETLIST      = $(REVB_SYNTH_DIR)/synth.v
REVB_TOP_RTL      = $(TOP_RTL:%=$(REVB_SRC)/%)
REVB_SYNTH_STAMP  = $(STAMP_DIR)/synth-revb.stamp
REVB_SYNTH_INPUTS = $(TOP_SDC_FUNC) $(filter $(KIT_DIR)/%,$(LIB_SLOW)) \
                    tools/synth.tcl tools/tools.mk tools/revb.mk flow/synth_settings.mk

$(REVB_SYNTH_STAMP): FORCE $(SEQ_LIBS) $(REVB_DESIGN)
	@$(STAMP) $@ $(REVB_SYNTH_INPUTS) $(REVB_TOP_RTL)

$(REVB_NETLIST): $(REVB_SYNTH_STAMP)
	@mkdir -p $(REVB_SYNTH_DIR)
	SYNTH_RTL="$(REVB_TOP_RTL)" SYNTH_SDC=$(TOP_SDC_FUNC) SYNTH_UNITS="$(TOP_UNITS)" SYNTH_BLACKBOX=llr_port \
	LIB_SLOW="$(LIB_SLOW)" DONT_USE_CELLS="$(DONT_USE_CELLS)" THREADS=$(THREADS) \
	    $(SYNTH_RUN) tools/synth.tcl cecina_llr $(REVB_SYNTH_DIR) > $(REVB_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -30 $(REVB_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@$(call SYNTH_LOG_CHECK,$(REVB_SYNTH_DIR)/synth.log) || { rm -f $@; exit 1; }
	@grep -E 'FLOW-04[0124]' $(REVB_SYNTH_DIR)/synth.log
	@$(call SYNTH_UNIT_TABLE,$(REVB_SYNTH_DIR))

.PHONY: synth-revb
synth-revb: $(REVB_NETLIST)

# The ECO's patch stage reads this netlist. It is named here, since eco.mk
# is read before this file and would see the name empty.
$(STAMP_DIR)/revb-patch.stamp: $(REVB_NETLIST)
