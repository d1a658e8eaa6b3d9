# ============================================================================
# cecina_llr.mk : top stages from placement to GDS, views and hand-off
# ============================================================================

TOP_PLACE_DIR       = $(BUILD)/cecina_llr/place
TOP_CTS_DIR         = $(BUILD)/cecina_llr/cts
TOP_ROUTE_DIR       = $(BUILD)/cecina_llr/route
TOP_ECO_DIR         = $(BUILD)/cecina_llr/eco
TOP_FINAL_DIR       = $(BUILD)/cecina_llr/final
TOP_PLACED_DEF      = $(TOP_PLACE_DIR)/placed.def
TOP_CTS_DEF         = $(TOP_CTS_DIR)/cts.def
TOP_ROUTED_DEF      = $(TOP_ROUTE_DIR)/routed.def
TOP_ECO_DEF         = $(TOP_ECO_DIR)/eco.def
TOP_FINAL_GDS       = $(TOP_FINAL_DIR)/final.gds

# The partition as the top sees it: its abstract and one view a corner
PORT_VIEW_SLOW      = $(PORT_VIEWS_DIR)/llr_port_ss.lib
PORT_VIEW_FAST      = $(PORT_VIEWS_DIR)/llr_port_ff.lib
PORT_VIEW_TYP       = $(PORT_VIEWS_DIR)/llr_port_tt.lib
PORT_VIEW_LEF       = $(PORT_VIEWS_DIR)/llr_port.lef

export TOP_SDC_SHIFT TOP_PLACE_DIR TOP_CTS_DIR TOP_ROUTE_DIR TOP_ECO_DIR TOP_FINAL_DIR PORT_VIEW_SLOW PORT_VIEW_FAST

TOP_STAGE_COMMON    = flow/cecina_llr.mk flow/read_constraints.tcl flow/cecina_llr/settings.tcl \
                      flow/cecina_llr/summary.tcl $(PNR_ESTIMATES) \
                      $(SEQ_LIBS)
TOP_PLACE_INPUTS    = flow/cecina_llr/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl $(TOP_STAGE_COMMON) \
                      $(PORT_VIEW_SLOW) $(STAMP_DIR)/floorplan-top.stamp
TOP_CTS_INPUTS      = flow/cecina_llr/cts.tcl flow/cecina_llr/corners.tcl flow/cecina_llr/flow_constraints.tcl \
                      flow/cecina_llr/clock_pads.tcl $(PORT_VIEWS_DIR)/clock_arrival_ss.txt \
                      $(PORT_VIEWS_DIR)/clock_arrival_ff.txt \
                      $(TOP_SDC_SHIFT) $(PORT_VIEW_FAST) $(STAMP_DIR)/place-top.stamp
TOP_ROUTE_INPUTS    = flow/cecina_llr/route.tcl $(STAMP_DIR)/cts-top.stamp
TOP_ECO_INPUTS      = flow/cecina_llr/eco.tcl flow/cecina_llr/hold_trim.tcl $(PNR_ESTIMATES) $(STAMP_DIR)/route-top.stamp
TOP_FINISH_INPUTS   = flow/cecina_llr/finish.tcl scripts/merge_gds.py $(PORT_FINAL_GDS) \
                      $(STAMP_DIR)/eco-top.stamp

# The GDS reader takes relative LEF paths from the DEF's folder, so the
# partition's abstract is given in full
TOP_GDS_CELLS       = $(PORT_GDS_CELLS) $(PORT_FINAL_GDS)
TOP_GDS_LEFS        = $(PORT_GDS_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(abspath $(PORT_VIEW_LEF))

# The layout runs keep to the project's thread count, whatever the
# partition's stages use
TOP_PNR_RUN         = LAYOUT_THREADS=$(THREADS) $(PNR_RUN)

$(STAMP_DIR)/place-top.stamp: FORCE $(STAMP_DIR)/floorplan-top.stamp $(PORT_VIEWS_LAST)
	@$(STAMP) $@ $(TOP_PLACE_INPUTS)

$(STAMP_DIR)/cts-top.stamp: FORCE $(STAMP_DIR)/place-top.stamp
	@$(STAMP) $@ $(TOP_CTS_INPUTS)

$(STAMP_DIR)/route-top.stamp: FORCE $(STAMP_DIR)/cts-top.stamp
	@$(STAMP) $@ $(TOP_ROUTE_INPUTS)

$(STAMP_DIR)/eco-top.stamp: FORCE $(STAMP_DIR)/route-top.stamp
	@$(STAMP) $@ $(TOP_ECO_INPUTS)

$(STAMP_DIR)/finish-top.stamp: FORCE $(STAMP_DIR)/eco-top.stamp $(PORT_FINAL_GDS)
	@$(STAMP) $@ $(TOP_FINISH_INPUTS)

# Each stage starts from the database of the stage before
$(TOP_PLACED_DEF): $(STAMP_DIR)/place-top.stamp $(TOP_FLOORPLAN_DEF)
	@mkdir -p $(TOP_PLACE_DIR)
	$(TOP_PNR_RUN) flow/cecina_llr/place.tcl > $(TOP_PLACE_DIR)/place.log 2>&1 \
	    || { tail -20 $(TOP_PLACE_DIR)/place.log; rm -f $@; exit 1; }
	@cat $(TOP_PLACE_DIR)/place_summary.txt

$(TOP_CTS_DEF): $(STAMP_DIR)/cts-top.stamp $(TOP_PLACED_DEF)
	@mkdir -p $(TOP_CTS_DIR)
	$(TOP_PNR_RUN) flow/cecina_llr/cts.tcl > $(TOP_CTS_DIR)/cts.log 2>&1 \
	    || { tail -20 $(TOP_CTS_DIR)/cts.log; rm -f $@; exit 1; }
	@cat $(TOP_CTS_DIR)/cts_summary.txt

$(TOP_ROUTED_DEF): $(STAMP_DIR)/route-top.stamp $(TOP_CTS_DEF)
	@mkdir -p $(TOP_ROUTE_DIR)
	$(TOP_PNR_RUN) flow/cecina_llr/route.tcl > $(TOP_ROUTE_DIR)/route.log 2>&1 \
	    || { tail -20 $(TOP_ROUTE_DIR)/route.log; rm -f $@; exit 1; }
	@cat $(TOP_ROUTE_DIR)/route_summary.txt

# The last repair, on the routed and extracted top
$(TOP_ECO_DEF): $(STAMP_DIR)/eco-top.stamp $(TOP_ROUTED_DEF)
	@mkdir -p $(TOP_ECO_DIR)
	$(TOP_PNR_RUN) flow/cecina_llr/eco.tcl > $(TOP_ECO_DIR)/eco.log 2>&1 \
	    || { tail -20 $(TOP_ECO_DIR)/eco.log; rm -f $@; exit 1; }
	@grep '^eco:' $(TOP_ECO_DIR)/eco.log

# The SRAMs stay empty in the GDS, as the kit ships no layout of them
$(TOP_FINAL_GDS): $(STAMP_DIR)/finish-top.stamp $(TOP_ECO_DEF)
	@mkdir -p $(TOP_FINAL_DIR)
	$(TOP_PNR_RUN) flow/cecina_llr/finish.tcl > $(TOP_FINAL_DIR)/finish.log 2>&1 \
	    || { tail -20 $(TOP_FINAL_DIR)/finish.log; rm -f $@; exit 1; }
	klayout -zz -r scripts/merge_gds.py \
	    -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd lefs="$(TOP_GDS_LEFS)" \
	    -rd in_def=$(TOP_FINAL_DIR)/final.def -rd cell_gds="$(TOP_GDS_CELLS)" \
	    -rd top=cecina_llr -rd allow_empty=fakeram_256x128 -rd out_gds=$@ > $(TOP_FINAL_DIR)/gds.log 2>&1 \
	    || { grep merge_gds $(TOP_FINAL_DIR)/gds.log; rm -f $@; exit 1; }
	@grep merge_gds $(TOP_FINAL_DIR)/gds.log
	@cat $(TOP_FINAL_DIR)/final_summary.txt

.PHONY: place-top cts-top route-top eco-top finish-top
place-top: $(TOP_PLACED_DEF)
cts-top: $(TOP_CTS_DEF)
route-top: $(TOP_ROUTED_DEF)
eco-top: $(TOP_ECO_DEF)
finish-top: $(TOP_FINAL_GDS)

# ============================================================================
# Top views and hand-off
# ============================================================================

# The top's timing views, one corner a session, from constraints without the
# driving cell, as for the partition
TOP_VIEWS_DIR       = $(BUILD)/cecina_llr/views
TOP_VIEWS_SDC       = $(TOP_VIEWS_DIR)/cecina_llr_func.sdc
TOP_VIEWS_LAST      = $(TOP_VIEWS_DIR)/cecina_llr_ff.lib
TOP_VIEWS_INPUTS    = flow/cecina_llr/views.tcl $(STAMP_DIR)/finish-top.stamp

export TOP_VIEWS_DIR

$(STAMP_DIR)/views-top.stamp: FORCE $(STAMP_DIR)/finish-top.stamp
	@$(STAMP) $@ $(TOP_VIEWS_INPUTS)

$(TOP_VIEWS_LAST): $(STAMP_DIR)/views-top.stamp $(TOP_FINAL_GDS)
	@mkdir -p $(TOP_VIEWS_DIR)
	@grep -q '^set_driving_cell' $(TOP_SDC_FUNC) \
	    || { echo "views: no set_driving_cell line in $(TOP_SDC_FUNC)"; exit 1; }
	grep -v '^set_driving_cell' $(TOP_SDC_FUNC) > $(TOP_VIEWS_SDC)
	VIEW_CORNER=ss VIEW_LIBS="$(LIB_SLOW)" VIEW_PORT_LIB=$(PORT_VIEW_SLOW) VIEW_SDC=$(TOP_VIEWS_SDC) \
	    $(TOP_PNR_RUN) flow/cecina_llr/views.tcl > $(TOP_VIEWS_DIR)/views_ss.log 2>&1 \
	    || { tail -20 $(TOP_VIEWS_DIR)/views_ss.log; rm -f $@; exit 1; }
	VIEW_CORNER=tt VIEW_LIBS="$(LIB_TYP)" VIEW_PORT_LIB=$(PORT_VIEW_TYP) VIEW_SDC=$(TOP_VIEWS_SDC) \
	    $(TOP_PNR_RUN) flow/cecina_llr/views.tcl > $(TOP_VIEWS_DIR)/views_tt.log 2>&1 \
	    || { tail -20 $(TOP_VIEWS_DIR)/views_tt.log; rm -f $@; exit 1; }
	VIEW_CORNER=ff VIEW_LIBS="$(LIB_FAST)" VIEW_PORT_LIB=$(PORT_VIEW_FAST) VIEW_SDC=$(TOP_VIEWS_SDC) \
	    $(TOP_PNR_RUN) flow/cecina_llr/views.tcl > $(TOP_VIEWS_DIR)/views_ff.log 2>&1 \
	    || { tail -20 $(TOP_VIEWS_DIR)/views_ff.log; rm -f $@; exit 1; }

.PHONY: views-top
views-top: $(TOP_VIEWS_LAST)

# ============================================================================
# Pictures of the final layouts
# ============================================================================

# The pictures in doc/images are drawn by this target from the final DEFs
.PHONY: layout-image-final
layout-image-final: $(PORT_FINAL_GDS) $(TOP_FINAL_GDS)
	IMAGE_DEF=$(PORT_FINAL_DIR)/final.def IMAGE_FILE=doc/images/llr_port_layout.png IMAGE_WIDTH=300 \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) scripts/layout_image.tcl > $(PORT_FINAL_DIR)/image.log 2>&1
	IMAGE_DEF=$(TOP_FINAL_DIR)/final.def IMAGE_FILE=doc/images/cecina_llr_layout.png IMAGE_WIDTH=800 \
	    IMAGE_LEFS=$(PORT_VIEW_LEF) \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) scripts/layout_image.tcl > $(TOP_FINAL_DIR)/image.log 2>&1
	@ls -l doc/images/llr_port_layout.png doc/images/cecina_llr_layout.png
