# ============================================================================
# flat_late_sram_clock.sdc : functional constraints with one late SRAM clock
# ============================================================================

source constraints/cecina_llr_func.sdc

# The last wire to the clock pin of one SRAM is given 400 ps, early and late
# alike, so that the pin arrives past the insertion limit at both corners
# while every register of its bank keeps its arrival
set sram_clock [get_pins u_bank5_odd.u_macro/clk]
set sram_clock_driver [get_pins -of_objects [get_nets -of_objects $sram_clock] -filter "direction == output"]
set_assigned_delay -net -from $sram_clock_driver -to $sram_clock 400
