# Global-route capacity
# The lower metals lose most to pin access and to the wiring around the SRAMs.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

source [file join [file dirname [info script]] padding.tcl]

# Repair after global routing aims at the stage margin
source [file join [file dirname [info script]] stage_report.tcl]
set ::env(SETUP_SLACK_MARGIN) [stage_margin grt]
