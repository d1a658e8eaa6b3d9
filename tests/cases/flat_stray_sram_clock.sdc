# ============================================================================
# flat_stray_sram_clock.sdc : functional constraints with one SRAM off clk_lnk
# ============================================================================

source constraints/cecina_llr_func.sdc

# A clock of its own at the clock pin of one SRAM shuts clk_lnk out of it,
# so that 15 of the 16 SRAM clock pins are found on clk_lnk. A constant or a
# disabled arc at the pin would not do, since clk_lnk still arrives there.
create_clock -name clk_stray -period 888.889 [get_pins u_bank2_even.u_macro/clk]
