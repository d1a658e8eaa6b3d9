# ============================================================================
# eco.mk : revision B sources, patched from the released ones
# ============================================================================

# The released RTL, bench and model stay as they are. Revision B is a copy
# under the build folder with the patches of eco/ applied in order.
REVB_DIR       = $(BUILD)/revb
REVB_SRC       = $(REVB_DIR)/src
REVB_DESIGN    = $(REVB_DIR)/design.json
REVB_PATCHES   = $(sort $(wildcard eco/revb_*.patch))
REVB_RELEASED  = $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py)) design.json
REVB_STAMP     = $(STAMP_DIR)/revb-src.stamp

$(REVB_STAMP): FORCE
	@$(STAMP) $@ $(REVB_RELEASED) $(REVB_PATCHES) eco/revb_design.py eco/eco.mk

$(REVB_DESIGN): $(REVB_STAMP)
	rm -rf $(REVB_SRC)
	mkdir -p $(REVB_SRC)
	cp -r rtl tb model design.json $(REVB_SRC)/
	for patch in $(REVB_PATCHES); do \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(REVB_SRC) < $$patch \
	        || { echo "revb: $$patch does not apply"; exit 1; }; \
	done
	python3 eco/revb_design.py --source $(REVB_SRC) --output $@

.PHONY: revb-src
revb-src: $(REVB_DESIGN)

# ============================================================================
# ECO on the routed top
# ============================================================================

# The ECO starts from the released top's final database. New cells go into
# the register block's channel (x1 y1 x2 y2 in um).
REVB_START_DIR   = $(BUILD)/cecina_llr/final
REVB_ECO_DIR     = $(REVB_DIR)/eco
REVB_FINAL_DIR   = $(REVB_DIR)/final
REVB_VIEWS_DIR   = $(REVB_DIR)/views
REVB_PATCH_TCL   = $(REVB_ECO_DIR)/patch.tcl
REVB_ECO_ODB     = $(REVB_ECO_DIR)/eco.odb
REVB_FINAL_GDS   = $(REVB_FINAL_DIR)/final.gds
REVB_VIEWS_LAST  = $(REVB_VIEWS_DIR)/cecina_llr_ff.lib
# New cells stand in the register block's channel (x1 y1 x2 y2, um), 1 um
# from the core's west edge, where a cell had no pin access in a trial. Those
# that load new cells only keep to the near-empty rows above the block
# (y1 y2, um), where their wires pass few released ones (trials B20 to B25).
REVB_REGION       = 1.0 80.0 11.8 220.0
REVB_CLUSTER_ROWS = 137.0 160.0

# Released nets with less setup slack than this (ps) keep their loads, and
# new paths are repaired to this hold margin (ps)
REVB_TAP_SLACK   = 60
REVB_HOLD_MARGIN = 40
REVB_FILL        = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
REVB_LEFS        = $(PORT_GDS_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PORT_VIEW_LEF)

# The revised netlist is a prerequisite in tools/revb.mk
$(STAMP_DIR)/revb-patch.stamp: FORCE $(TOP_FINAL_GDS)
	@$(STAMP) $@ eco/revb_patch.py eco/revb_gates.py scripts/scan_chains.py eco/eco.mk eco/revb_start.sha256 \
	    $(REVB_NETLIST) \
	    $(REVB_START_DIR)/final.v $(REVB_START_DIR)/final.def

# The ECO starts from the released top of run V2, byte for byte
$(REVB_PATCH_TCL): $(STAMP_DIR)/revb-patch.stamp
	@mkdir -p $(REVB_ECO_DIR)
	@sha256sum --check --quiet eco/revb_start.sha256 \
	    || { echo "revb: the rebuilt top is not the released one of run V2"; exit 1; }
	@echo "revb: start DEF equals the released top of run V2"
	python3 eco/revb_patch.py --layout $(REVB_START_DIR)/final.v --def $(REVB_START_DIR)/final.def \
	    --revised $(REVB_NETLIST) --gates eco/revb_gates.py --liberty $(LIB_SLOW) $(PORT_VIEW_SLOW) --lef $(REVB_LEFS) \
	    --macros llr_port fakeram_256x128 --fill $(REVB_FILL) --scan-flop SDFHx1_ASAP7_75t_R \
	    --region $(REVB_REGION) --tcl $@.tmp --report $(REVB_ECO_DIR)/patch.txt \
	    || { rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

$(STAMP_DIR)/revb-eco.stamp: FORCE $(REVB_PATCH_TCL)
	@$(STAMP) $@ eco/revb_layout.tcl eco/eco.mk $(REVB_PATCH_TCL) $(TOP_STAGE_COMMON) \
	    flow/cecina_llr/corners.tcl flow/cecina_llr/flow_constraints.tcl $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) \
	    $(REVB_START_DIR)/final.def

$(REVB_ECO_ODB): $(STAMP_DIR)/revb-eco.stamp
	@mkdir -p $(REVB_ECO_DIR)
	REVB_START_DIR=$(REVB_START_DIR) REVB_ECO_DIR=$(REVB_ECO_DIR) REVB_PATCH=$(REVB_PATCH_TCL) \
	REVB_REGION="$(REVB_REGION)" REVB_CLUSTER_ROWS="$(REVB_CLUSTER_ROWS)" \
	REVB_TAP_SLACK=$(REVB_TAP_SLACK) REVB_HOLD_MARGIN=$(REVB_HOLD_MARGIN) \
	    $(TOP_PNR_RUN) eco/revb_layout.tcl > $(REVB_ECO_DIR)/eco.log 2>&1 \
	    || { tail -20 $(REVB_ECO_DIR)/eco.log; rm -f $@; exit 1; }
	@grep '^revb:' $(REVB_ECO_DIR)/eco.log

# The released final stage and GDS merge, on the ECO's database
$(STAMP_DIR)/revb-finish.stamp: FORCE $(REVB_ECO_ODB)
	@$(STAMP) $@ $(REVB_ECO_ODB) flow/cecina_llr/finish.tcl scripts/merge_gds.py $(PORT_FINAL_GDS)

$(REVB_FINAL_GDS): $(STAMP_DIR)/revb-finish.stamp
	@mkdir -p $(REVB_FINAL_DIR)
	TOP_ECO_DIR=$(REVB_ECO_DIR) TOP_FINAL_DIR=$(REVB_FINAL_DIR) \
	    $(TOP_PNR_RUN) flow/cecina_llr/finish.tcl > $(REVB_FINAL_DIR)/finish.log 2>&1 \
	    || { tail -20 $(REVB_FINAL_DIR)/finish.log; rm -f $@; exit 1; }
	klayout -zz -r scripts/merge_gds.py \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(TOP_GDS_LEFS)" \
	    -rd in_def=$(REVB_FINAL_DIR)/final.def -rd cell_gds="$(TOP_GDS_CELLS)" \
	    -rd top=cecina_llr -rd allow_empty=fakeram_256x128 -rd out_gds=$@ > $(REVB_FINAL_DIR)/gds.log 2>&1 \
	    || { grep merge_gds $(REVB_FINAL_DIR)/gds.log; rm -f $@; exit 1; }
	@grep merge_gds $(REVB_FINAL_DIR)/gds.log
	@cat $(REVB_FINAL_DIR)/final_summary.txt

.PHONY: revb-patch revb-eco revb-finish
revb-patch: $(REVB_PATCH_TCL)
revb-eco: $(REVB_ECO_ODB)
revb-finish: $(REVB_FINAL_GDS)
