# ============================================================================
# route_antennas.tcl  Antenna repair on the global routes
# ============================================================================

# The margin keeps nets that the detailed router lengthens under the limit.
repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
