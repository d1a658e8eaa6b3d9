# ============================================================================
# plain_timer.tcl : router's timer settings for a plain-timer comparison
# ============================================================================

# laypnr times the inputs of a gate that carry one signal as switching
# together, where OpenSTA takes them one at a time. A session whose figures
# are compared with OpenSTA's takes them one at a time too.
set_joint_inputs 0
