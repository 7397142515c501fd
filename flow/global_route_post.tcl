# Antennas (no repair in this stage; flow/stages/route.mk says why)
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Global-route timing for the stage margins
estimate_parasitics -global_routing
source [file join [file dirname [info script]] stage_report.tcl]
stage_report grt

source [file join [file dirname [info script]] endpoints.tcl]
write_worst_endpoints $::env(REPORTS_DIR)/grt_endpoints.txt 500
