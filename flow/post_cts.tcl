# ============================================================================
# post_cts.tcl  Port budgets and timing repair on the built tree
# ============================================================================

# The port budgets count from the tree's mean arrival, so the SDC is read
# again once the tree stands and before any repair sees the ports.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] tie_padding.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
