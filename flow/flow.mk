# ============================================================================
# flow.mk : floorplan, placement, checks and pictures of both levels
# ============================================================================

PLATFORM_DIR       ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_THREADS     ?= 8

PORT_FLOORPLAN_DIR  = $(BUILD)/llr_port/floorplan
PORT_PLACE_DIR      = $(BUILD)/llr_port/place
PORT_FLOORPLAN_DEF  = $(PORT_FLOORPLAN_DIR)/floorplan.def
PORT_PLACED_DEF     = $(PORT_PLACE_DIR)/placed.def
PORT_ABSTRACT       = $(PORT_PLACE_DIR)/llr_port.lef
TOP_FLOORPLAN_DIR   = $(BUILD)/cecina_llr/floorplan
TOP_FLOORPLAN_DEF   = $(TOP_FLOORPLAN_DIR)/floorplan.def

CELL_LEFS           = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                      $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                      $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                      $(PLATFORM_DIR)/lef/fakeram_256x128.lef

export PLATFORM_DIR LIB_SLOW DONT_USE_CELLS LAYOUT_THREADS
export PORT_NETLIST PORT_SDC_FUNC PORT_FLOORPLAN_DIR PORT_PLACE_DIR PORT_ABSTRACT
export TOP_NETLIST TOP_SDC_FUNC TOP_FLOORPLAN_DIR

# ============================================================================
# Stage inputs
# ============================================================================

PORT_FLOORPLAN_INPUTS = flow/flow.mk flow/kit.tcl flow/read_constraints.tcl flow/scan_swap.tcl \
                        flow/llr_port/settings.tcl flow/llr_port/floorplan.tcl \
                        $(PORT_SDC_FUNC) $(PORT_NETLIST)
PORT_PLACE_INPUTS     = flow/llr_port/place.tcl flow/scan_stitch.tcl \
                        $(STAMP_DIR)/floorplan-port.stamp
TOP_FLOORPLAN_INPUTS  = flow/flow.mk flow/kit.tcl flow/read_constraints.tcl \
                        flow/cecina_llr/settings.tcl flow/cecina_llr/floorplan.tcl \
                        $(TOP_SDC_FUNC) $(TOP_NETLIST) $(STAMP_DIR)/place-port.stamp

FORCE:

# Each stage stamps the content of the netlist that it reads, and asks for
# that netlist first, so that synthesis runs when its own inputs change.
$(STAMP_DIR)/floorplan-port.stamp: FORCE $(PORT_NETLIST)
	@mkdir -p $(STAMP_DIR)
	@$(STAMP) $@ $(PORT_FLOORPLAN_INPUTS)

$(STAMP_DIR)/place-port.stamp: FORCE $(STAMP_DIR)/floorplan-port.stamp
	@$(STAMP) $@ $(PORT_PLACE_INPUTS)

$(STAMP_DIR)/floorplan-top.stamp: FORCE $(TOP_NETLIST) $(STAMP_DIR)/place-port.stamp
	@$(STAMP) $@ $(TOP_FLOORPLAN_INPUTS)

# ============================================================================
# Partition
# ============================================================================

# A run that fails a check leaves its results for reading, so the target
# is removed to keep make from taking them as done.
$(PORT_FLOORPLAN_DEF): $(STAMP_DIR)/floorplan-port.stamp
	@mkdir -p $(PORT_FLOORPLAN_DIR)
	$(PNR_RUN) flow/llr_port/floorplan.tcl > $(PORT_FLOORPLAN_DIR)/floorplan.log 2>&1 \
	    || { tail -20 $(PORT_FLOORPLAN_DIR)/floorplan.log; rm -f $@; exit 1; }

$(PORT_PLACED_DEF) $(PORT_PLACED_NETLIST) $(PORT_ABSTRACT) &: $(STAMP_DIR)/place-port.stamp $(PORT_FLOORPLAN_DEF)
	@mkdir -p $(PORT_PLACE_DIR)
	$(PNR_RUN) flow/llr_port/place.tcl > $(PORT_PLACE_DIR)/place.log 2>&1 \
	    || { tail -20 $(PORT_PLACE_DIR)/place.log; rm -f $(PORT_PLACED_DEF); exit 1; }
	@cat $(PORT_PLACE_DIR)/place_summary.txt

.PHONY: floorplan-port place-port
floorplan-port: $(PORT_FLOORPLAN_DEF)
place-port: $(PORT_PLACED_DEF)

# ============================================================================
# Top
# ============================================================================

$(TOP_FLOORPLAN_DEF): $(STAMP_DIR)/floorplan-top.stamp $(PORT_ABSTRACT)
	@mkdir -p $(TOP_FLOORPLAN_DIR)
	$(PNR_RUN) flow/cecina_llr/floorplan.tcl > $(TOP_FLOORPLAN_DIR)/floorplan.log 2>&1 \
	    || { tail -20 $(TOP_FLOORPLAN_DIR)/floorplan.log; rm -f $@; exit 1; }

.PHONY: floorplan-top
floorplan-top: $(TOP_FLOORPLAN_DEF)

# ============================================================================
# Floorplan check and pictures
# ============================================================================

.PHONY: floorplan-check
floorplan-check: $(PORT_PLACED_DEF) $(TOP_FLOORPLAN_DEF)
	python3 scripts/check_floorplan.py --level llr_port --def $(PORT_PLACED_DEF) \
	    --settings flow/llr_port/settings.tcl --lef $(CELL_LEFS)
	python3 scripts/check_floorplan.py --level cecina_llr --def $(TOP_FLOORPLAN_DEF) \
	    --settings flow/cecina_llr/settings.tcl --lef $(CELL_LEFS) $(PORT_ABSTRACT)

.PHONY: layout-image
layout-image: $(PORT_PLACED_DEF) $(TOP_FLOORPLAN_DEF)
	IMAGE_DEF=$(PORT_PLACED_DEF) IMAGE_FILE=$(PORT_PLACE_DIR)/llr_port.png IMAGE_WIDTH=200 \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) scripts/layout_image.tcl > $(PORT_PLACE_DIR)/image.log 2>&1
	IMAGE_DEF=$(TOP_FLOORPLAN_DEF) IMAGE_FILE=$(TOP_FLOORPLAN_DIR)/cecina_llr.png IMAGE_WIDTH=800 \
	    IMAGE_LEFS=$(PORT_ABSTRACT) \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) scripts/layout_image.tcl > $(TOP_FLOORPLAN_DIR)/image.log 2>&1
	@ls -l $(PORT_PLACE_DIR)/llr_port.png $(TOP_FLOORPLAN_DIR)/cecina_llr.png
