# Clock branch balance plan, in a session of its own (flow/clock_balance.tcl)
# The global-route stage writes its database after the clock split to 5_1_balance_in.odb and
# runs this script on it with the stage's environment; the plan goes to 5_1_clock_balance_plan.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_balance_in.odb 4_cts.sdc
source [file join $::env(AISRX_FLOW) rc_grt.tcl]
set in [open [file join $::env(AISRX_FLOW) global_route.tcl]]
foreach line [split [read $in] \n] {
    if {[string match "set_global_routing_layer_adjustment *" $line]} {
        log_cmd {*}$line
    }
}
close $in
log_cmd global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_balance.rpt
set ::clock_tree_built 1
source $::env(AISRX_SDC)
estimate_parasitics -global_routing
source [file join $::env(AISRX_FLOW) grt_correct.tcl]
source [file join $::env(AISRX_FLOW) clock_balance.tcl]
plan_clock_balance $::env(RESULTS_DIR)/5_1_clock_balance_plan.tcl
