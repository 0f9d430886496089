# Cells whose setup slack against the 140 MHz constraints passes the repair margin are
# downsized on global-route parasitics, and the moved nets are routed again.
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# antennas, with margin below the ratios for the wires that detailed routing adds
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
write_guides $::env(RESULTS_DIR)/route.guide
