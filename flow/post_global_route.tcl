# ============================================================================
# post_global_route.tcl  Antenna repair on the global routes
# ============================================================================

# The ratio margin leaves room for the detours of detailed routing, so that
# no further repair and reroute is needed after it.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
