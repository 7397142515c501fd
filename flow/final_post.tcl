# Routed timing on the flow's own extraction, for the stage margins and the slack correlation
set ::clock_tree_built 1
source $::env(AISRX_SDC)

# set_load in the SDC is timed wrongly until the parasitics are read again.
read_spef $::env(RESULTS_DIR)/6_final.spef
source [file join [file dirname [info script]] stage_report.tcl]
stage_report route

source [file join [file dirname [info script]] endpoints.tcl]
write_endpoint_slacks $::env(REPORTS_DIR)/grt_endpoints.txt $::env(REPORTS_DIR)/route_endpoints.txt

source [file join $::env(AISRX_SCRIPTS) clock_tree.tcl]
clock_tree_report $::env(REPORTS_DIR)/6_clock_tree.rpt
