# ============================================================================
# cecina_llr_eco.toml : sign-off of revision B, a functional ECO on the top
# ============================================================================

include = "signoff/cecina_llr_eco.limits.toml"
design  = "build/revb/design.json"

# The layout folder may be named on the command line for a trial
[vars]
layout = "build/revb/final"

[files]
synth = "build/revb/synth/synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["build/revb/src/tb/models/fakeram_256x128.sv"]

[[macro]]
name = "llr_port"
lef  = "build/llr_port/views/llr_port.lef"
gds  = "build/llr_port/final/final.gds"
lib  = { slow = "build/llr_port/views/llr_port_ss.lib", typical = "build/llr_port/views/llr_port_tt.lib", fast = "build/llr_port/views/llr_port_ff.lib" }

# The specification counts each SRAM at 3.5 mW for IR drop. Its Liberty
# gives about 3.16 mW in the workload, and this adds the rest.
[power]
macro_mw.fakeram_256x128 = 0.35

[[mode]]
name = "func"
sdc = ["constraints/cecina_llr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cecina_llr_shift.sdc"]

# Budgets that the limits leave open
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_en", "phy_tx_*", "phy_rx_*", "sb_tx_*", "sb_rx_*", "fab_tx_*", "fab_rx_*", "ahb_*", "irq"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Scan chains are stitched in the layout
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's scan flops and chains are inserted and stitched after placement; functional mode holds scan_en at 0"

# Resets: asynchronous assertion, release through two flops of each domain
[[crossing]]
scheme = "reset"
from   = ["rst_lnk_n"]
to     = ["u_rst_lnk_async.u_stage1", "u_rst_lnk_async.u_stage2"]
modes  = ["func"]
reason = "outside reset pin, released by the top's clk_lnk reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_fab_n"]
to     = ["u_rst_fab_async.u_stage1", "u_rst_fab_async.u_stage2"]
modes  = ["func"]
reason = "outside reset pin, released by the top's clk_fab reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_lnk_n", "rst_fab_n", "rst_sb_n"]
to     = ["u_port*.rst_lnk_n", "u_port*.rst_fab_n", "u_port*.rst_sb_n"]
modes  = ["func"]
reason = "each partition releases the raw resets through its own reset synchronizers, judged by the partition's own run"

[[crossing]]
scheme = "other"
from   = ["rst_lnk_n", "rst_fab_n", "rst_sb_n"]
modes  = ["shift"]
reason = "resets are held inactive while chains shift, and every register is clocked by clk_scan"

# AHB-Lite slave without wait states or errors, with 32-bit registers of at most 16 used bits
[[allow]]
what   = "constant_output"
names  = ["ahb_hreadyout", "ahb_hresp"]
reason = "the slave never inserts wait states and always answers OKAY"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "only word accesses act, so the byte address is unused; NONSEQ and SEQ are treated alike; no register uses bits 31 to 16"

# ============================================================================
# Frozen layout
# ============================================================================

[frozen]
start  = "build/cecina_llr/final/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["revb_*",
          "u_regs.irq_status[8]*",  "u_regs.irq_status[9]*",  "u_regs.irq_status[10]*", "u_regs.irq_status[11]*",
          "u_regs.irq_status[12]*", "u_regs.irq_status[13]*", "u_regs.irq_status[14]*", "u_regs.irq_status[15]*",
          "u_regs.irq_enable[8]*",  "u_regs.irq_enable[9]*",  "u_regs.irq_enable[10]*", "u_regs.irq_enable[11]*",
          "u_regs.irq_enable[12]*", "u_regs.irq_enable[13]*", "u_regs.irq_enable[14]*", "u_regs.irq_enable[15]*"]
reason = "revb_* are the ECO's own gates, buffers, clock leaf buffer with the small buffer that feeds it, and scan enable buffer; the sixteen IRQ_STATUS and IRQ_ENABLE flops of bits 15 to 8 are the new registers and the new sinks of the clk_fab tree"

# ============================================================================
# Targets of the ECO
# ============================================================================

# Set before the first run from the estimate of 120 cells and 150 nets
# (run record Runs B1 to B33: Revision B by Functional ECO, section 10.5)
[[goal]]
figure = "cells_added"
max = 240

[[goal]]
figure = "cells_moved"
max = 0

# The written change adds gates in front of the changed registers and
# replaces no released gate
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

# ============================================================================
# Planted faults
# ============================================================================

# The faulty RTL patch is applied to a new copy of the sources
[[fault]]
patch = "tests/faults/revb_clear_wins.patch"
build = "make revb-src"
fails = "bench:run/test=registers"
