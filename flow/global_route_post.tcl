# Antennas
# Repair inserted about 1,400 diodes that detailed placement could not fit into the full channels
# (DPL-0036), so this pass only reports the violations.
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Global-route timing for the stage margins
estimate_parasitics -global_routing
source [file join [file dirname [info script]] stage_report.tcl]
stage_report grt

source [file join [file dirname [info script]] endpoints.tcl]
write_worst_endpoints $::env(REPORTS_DIR)/grt_endpoints.txt 500
