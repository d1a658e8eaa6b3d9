# ============================================================================
# handoff_lost_derate.awk : hand-off constraints without the late derate
# ============================================================================

!/^set_timing_derate .*-late/
