# Antenna repair on the global routes, with a 30% margin below the allowed
# ratios, because rerouting in detail lengthens some wires again
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
