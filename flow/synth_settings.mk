# ============================================================================
# synth_settings.mk : sources, libraries and cell choices of both levels
# ============================================================================

# ============================================================================
# Sources
# ============================================================================

WRAPPER_RTL = rtl/llr_cg.sv rtl/llr_ckmux.sv rtl/llr_sync.sv rtl/llr_rst_sync.sv
PORT_UNITS  = llr_tx_ingress llr_tx_framer llr_retry_ctrl llr_tx_egress \
              llr_rx_check llr_rx_fifo llr_credit
PORT_RTL    = rtl/llr_pkg.sv $(WRAPPER_RTL) $(PORT_UNITS:%=rtl/%.sv) rtl/llr_port.sv
# The clock generator is flattened into the top, so that its gates have the
# same names in synthesis and layout (the constraints name them).
TOP_UNITS   = llr_bank_ctrl llr_regs
TOP_RTL     = $(WRAPPER_RTL) rtl/llr_sram_256x128.sv rtl/llr_clk_gen.sv $(TOP_UNITS:%=rtl/%.sv) \
              rtl/llr_port.sv rtl/cecina_llr.sv

# ============================================================================
# Libraries
# ============================================================================

# The first threshold named gives the flops and clock buffers. The SRAM view
# comes last, since the first file sets the units (ps, fF). SLVT is left out
# while timing closes without it.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR       = $(PLATFORM_DIR)/lib/NLDM
KIT_DIR       = $(BUILD)/kit
LIB_VTS       = RVT LVT

# The sequential views are read from a run-time copy. Its clock gates lose
# the condition on their falling arc, which else disables the rising arc of a
# gate whose enable is held at 1, and leaves its registers untimed.
SEQ_LIBS      = $(foreach corner,SS FF TT,$(foreach vt,$(LIB_VTS),$(KIT_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

corner_libs   = $(foreach vt,$(LIB_VTS),\
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                  $(KIT_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
                $(LIB_DIR)/fakeram_256x128.lib

LIB_SLOW      = $(call corner_libs,SS)
LIB_FAST      = $(call corner_libs,FF)
LIB_TYP       = $(call corner_libs,TT)

# ============================================================================
# Cells
# ============================================================================

# The platform's small cells stay barred, as in layout. Flops without a scan
# twin (DFFHQx4, the falling-edge and asynchronous ones), latches, scan flops
# and clock gates are never chosen by synthesis, and flops stay RVT.
# Instantiated clock gates, synchronizers and reset synchronizers stay as
# written.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* \
                 DFFHQN*_ASAP7_75t_L
