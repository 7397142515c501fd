# Antennas
# The SRAM inputs carry a gate area in the run-time LEF copies, so their nets are repaired too.
repair_antennas -iterations 1 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Global-route timing for the stage margins
estimate_parasitics -global_routing
source [file join [file dirname [info script]] stage_report.tcl]
stage_report grt

source [file join [file dirname [info script]] endpoints.tcl]
write_worst_endpoints $::env(REPORTS_DIR)/grt_endpoints.txt 500
