# Port budgets count from the built tree, so the SDC is read again with propagated clocks
# before repair. The flow has unset SDC_FILE by now.
set ::clock_tree_built 1
source $::env(AISRX_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
