# Placed timing
# detail_place.tcl loads the platform's RC after the pre-hook, so the kit-derived set is read again.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full > $report
report_checks -path_delay min -corner fast -group_path_count 5 >> $report
report_tns > $::env(REPORTS_DIR)/3_place_tns.rpt
report_worst_slack -max >> $::env(REPORTS_DIR)/3_place_tns.rpt
report_worst_slack -min >> $::env(REPORTS_DIR)/3_place_tns.rpt
utl::info FLW 931 "setup WNS [sta::time_sta_ui [sta::worst_slack_cmd max]] ns, TNS [sta::time_sta_ui [sta::total_negative_slack_cmd max]] ns"

source [file join [file dirname [info script]] stage_report.tcl]
stage_report place

# Placed netlist for the netlist simulations
write_verilog $::env(RESULTS_DIR)/3_place.v
