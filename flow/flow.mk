# ============================================================================
# flow.mk : partition stages, top floorplan, checks and pictures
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
PORT_PLACE_INPUTS     = flow/llr_port/place.tcl flow/scan_stitch.tcl $(PNR_ESTIMATES) \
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

# ============================================================================
# Partition clock tree, routing, finishing and views
# ============================================================================

PORT_CTS_DIR        = $(BUILD)/llr_port/cts
PORT_ROUTE_DIR      = $(BUILD)/llr_port/route
PORT_FINAL_DIR      = $(BUILD)/llr_port/final
PORT_VIEWS_DIR      = $(BUILD)/llr_port/views
PORT_CTS_DEF        = $(PORT_CTS_DIR)/cts.def
PORT_ROUTED_DEF     = $(PORT_ROUTE_DIR)/routed.def
PORT_FINAL_GDS      = $(PORT_FINAL_DIR)/final.gds

export LIB_FAST LIB_TYP PORT_SDC_SHIFT
export PORT_CTS_DIR PORT_ROUTE_DIR PORT_FINAL_DIR PORT_VIEWS_DIR

PORT_STAGE_COMMON   = flow/read_constraints.tcl flow/llr_port/flow_constraints.tcl $(PNR_ESTIMATES) \
                      flow/llr_port/corners.tcl flow/llr_port/summary.tcl flow/llr_port/clock_padding.tcl \
                      flow/llr_port/finish_settings.tcl $(SEQ_LIBS)
PORT_CTS_INPUTS     = flow/llr_port/cts.tcl $(PORT_STAGE_COMMON) $(STAMP_DIR)/place-port.stamp
PORT_ROUTE_INPUTS   = flow/llr_port/route.tcl $(STAMP_DIR)/cts-port.stamp
PORT_FINISH_INPUTS  = flow/llr_port/finish.tcl scripts/merge_gds.py $(STAMP_DIR)/route-port.stamp
PORT_VIEWS_INPUTS   = flow/llr_port/views.tcl $(STAMP_DIR)/finish-port.stamp

PORT_GDS_CELLS      = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                      $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
PORT_GDS_LEFS       = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                      $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                      $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
PORT_VIEWS_SDC      = $(PORT_VIEWS_DIR)/llr_port_func.sdc
PORT_VIEWS_LAST     = $(PORT_VIEWS_DIR)/llr_port_ff.lib

$(STAMP_DIR)/cts-port.stamp: FORCE $(STAMP_DIR)/place-port.stamp $(SEQ_LIBS)
	@$(STAMP) $@ $(PORT_CTS_INPUTS)

$(STAMP_DIR)/route-port.stamp: FORCE $(STAMP_DIR)/cts-port.stamp
	@$(STAMP) $@ $(PORT_ROUTE_INPUTS)

$(STAMP_DIR)/finish-port.stamp: FORCE $(STAMP_DIR)/route-port.stamp
	@$(STAMP) $@ $(PORT_FINISH_INPUTS)

$(STAMP_DIR)/views-port.stamp: FORCE $(STAMP_DIR)/finish-port.stamp
	@$(STAMP) $@ $(PORT_VIEWS_INPUTS)

# Each stage starts from the database of the stage before
$(PORT_CTS_DEF): $(STAMP_DIR)/cts-port.stamp $(PORT_PLACED_DEF)
	@mkdir -p $(PORT_CTS_DIR)
	$(PNR_RUN) flow/llr_port/cts.tcl > $(PORT_CTS_DIR)/cts.log 2>&1 \
	    || { tail -20 $(PORT_CTS_DIR)/cts.log; rm -f $@; exit 1; }
	@cat $(PORT_CTS_DIR)/cts_summary.txt

$(PORT_ROUTED_DEF): $(STAMP_DIR)/route-port.stamp $(PORT_CTS_DEF)
	@mkdir -p $(PORT_ROUTE_DIR)
	$(PNR_RUN) flow/llr_port/route.tcl > $(PORT_ROUTE_DIR)/route.log 2>&1 \
	    || { tail -20 $(PORT_ROUTE_DIR)/route.log; rm -f $@; exit 1; }
	@cat $(PORT_ROUTE_DIR)/route_summary.txt

# The GDS is streamed from the final DEF with the kit's cell layouts
$(PORT_FINAL_GDS): $(STAMP_DIR)/finish-port.stamp $(PORT_ROUTED_DEF)
	@mkdir -p $(PORT_FINAL_DIR)
	$(PNR_RUN) flow/llr_port/finish.tcl > $(PORT_FINAL_DIR)/finish.log 2>&1 \
	    || { tail -20 $(PORT_FINAL_DIR)/finish.log; rm -f $@; exit 1; }
	klayout -zz -r scripts/merge_gds.py \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(PORT_GDS_LEFS)" \
	    -rd in_def=$(PORT_FINAL_DIR)/final.def -rd cell_gds="$(PORT_GDS_CELLS)" \
	    -rd top=llr_port -rd out_gds=$@ > $(PORT_FINAL_DIR)/gds.log 2>&1 \
	    || { grep merge_gds $(PORT_FINAL_DIR)/gds.log; rm -f $@; exit 1; }
	@grep merge_gds $(PORT_FINAL_DIR)/gds.log
	@cat $(PORT_FINAL_DIR)/final_summary.txt

# Views for the top, one corner a session. Their constraints lose the
# driving cell, which else adds its delay to every arc of the view.
$(PORT_VIEWS_LAST): $(STAMP_DIR)/views-port.stamp $(PORT_FINAL_GDS)
	@mkdir -p $(PORT_VIEWS_DIR)
	@grep -q '^set_driving_cell' $(PORT_SDC_FUNC) \
	    || { echo "views: no set_driving_cell line in $(PORT_SDC_FUNC)"; exit 1; }
	grep -v '^set_driving_cell' $(PORT_SDC_FUNC) > $(PORT_VIEWS_SDC)
	VIEW_CORNER=ss VIEW_LIBS="$(LIB_SLOW)" VIEW_SDC=$(PORT_VIEWS_SDC) \
	    $(PNR_RUN) flow/llr_port/views.tcl > $(PORT_VIEWS_DIR)/views_ss.log 2>&1 \
	    || { tail -20 $(PORT_VIEWS_DIR)/views_ss.log; rm -f $@; exit 1; }
	VIEW_CORNER=tt VIEW_LIBS="$(LIB_TYP)" VIEW_SDC=$(PORT_VIEWS_SDC) \
	    $(PNR_RUN) flow/llr_port/views.tcl > $(PORT_VIEWS_DIR)/views_tt.log 2>&1 \
	    || { tail -20 $(PORT_VIEWS_DIR)/views_tt.log; rm -f $@; exit 1; }
	VIEW_CORNER=ff VIEW_LIBS="$(LIB_FAST)" VIEW_SDC=$(PORT_VIEWS_SDC) \
	    $(PNR_RUN) flow/llr_port/views.tcl > $(PORT_VIEWS_DIR)/views_ff.log 2>&1 \
	    || { tail -20 $(PORT_VIEWS_DIR)/views_ff.log; rm -f $@; exit 1; }
	@cat $(PORT_VIEWS_DIR)/clock_slew_*.txt

.PHONY: cts-port route-port finish-port views-port
cts-port: $(PORT_CTS_DEF)
route-port: $(PORT_ROUTED_DEF)
finish-port: $(PORT_FINAL_GDS)
views-port: $(PORT_VIEWS_LAST)
