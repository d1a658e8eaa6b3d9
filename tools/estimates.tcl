# ============================================================================
# estimates.tcl : router estimates from the extraction rules
# ============================================================================

# laypnr estimates wires from the platform's layer values unless extraction
# rules are named, and from the rules it foretells the extraction of the
# finish stage. Layout stages source this after their wire settings.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
