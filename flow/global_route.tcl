# Wire RC fitted over global-route geometry
# The estimate from global routes runs every pin stub to the gcell centre, so its wire is about
# 1.4 times the routed wire; this set is fitted to run 010's extraction over that geometry.
source [file join [file dirname [info script]] rc_grt.tcl]

# Every global-route estimate of this stage is corrected per net
# Repair after global routing chased paths of many short nets that the estimate made up to 1.5 ns
# slower than routing (run 012's decoder), so repair sees the corrected parasitics too. Nets that
# repair changes are estimated again without the correction.
if {[info commands ::estimate_parasitics_stock] eq ""} {
    rename ::estimate_parasitics ::estimate_parasitics_stock
    proc ::estimate_parasitics {args} {
        set global_routing [expr {"-global_routing" in $args && "-spef_file" ni $args}]
        # The stage's first estimate follows the clock branch balance at the end of this
        # script: the project SDC is read again ahead of it, so that the port budgets follow
        # the balanced tree.
        if {$global_routing && [info exists ::clock_balanced] && $::clock_balanced == 1} {
            set ::clock_tree_built 1
            source $::env(AISRX_SDC)
        }
        ::estimate_parasitics_stock {*}$args
        if {$global_routing} {
            source [file join $::env(AISRX_FLOW) grt_correct.tcl]
            # The first estimate follows the clock branch balance of this script's end
            # (flow/clock_balance.tcl): the branch means are measured on it again.
            if {[info exists ::clock_balanced] && $::clock_balanced == 1} {
                set ::clock_balanced 2
                report_clock_balance $::env(REPORTS_DIR)/5_1_clock_balance.rpt
            }
        }
    }
}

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

# Setup repair at this stage stops after 600 moves
# In run 007 repair_timing reached -1.357 ns within about 200 moves (some four minutes)
# and gained 0.03 ns more over the next 3,100 (63 minutes), trading one path for another.
# Hold repair, which the same command runs afterwards, is not limited.
if {[info commands ::repair_timing_stock] eq ""} {
    rename ::repair_timing ::repair_timing_stock
    proc ::repair_timing {args} {
        if {"-max_iterations" ni $args} {
            lappend args -max_iterations 600
        }
        ::repair_timing_stock {*}$args
    }
}

# Overflow is allowed in every global route of this stage
# The stock step reroutes after repair without -allow_congestion, which stops the first
# pass, so every call of this stage gets the flag.
if {[info commands ::global_route_stock] eq ""} {
    rename ::global_route ::global_route_stock
    proc ::global_route {args} {
        if {"-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        ::global_route_stock {*}$args
    }
}

# Antenna repair aims 20% under each ratio
# Detailed routing lengthens the global route's wires, and repair at the exact ratio left nets
# over it after routing. Its own reroute allows overflow, as every route of this stage does.
if {[info commands ::repair_antennas_stock] eq ""} {
    rename ::repair_antennas ::repair_antennas_stock
    proc ::repair_antennas {args} {
        if {"-ratio_margin" ni $args} {
            lappend args -ratio_margin 20
        }
        if {"-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        ::repair_antennas_stock {*}$args
    }
}

# Clock nets route without the tree's non-default rules
# With overflow, the router drops one clock net's rule at a time and repeats all its
# overflow rounds after each, which never ended here.
set dropped 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr dropped
    }
}
utl::info FLW 981 "non-default rules taken off $dropped nets"

# Legalization after repair may move a cell far
# repair_design places wire buffers on the Steiner tree, which can cross a macro; in run 006
# four of them lay so deep inside ring bank 3 that detailed placement could not reach a row
# within its default reach of 500 sites and 100 rows (DPL-0036). Every legalization of this
# stage may move a cell up to 700 um across and 450 um up or down, a macro's size.
if {[info commands ::detailed_placement_stock] eq ""} {
    rename ::detailed_placement ::detailed_placement_stock
    proc ::detailed_placement {args} {
        if {"-max_displacement" ni $args} {
            lappend args -max_displacement {700 450}
        }
        ::detailed_placement_stock {*}$args
    }
}

# The last H-tree level of clk cut in two, once the wrappers above are in place
source [file join [file dirname [info script]] clock_split.tcl]

# Clock branch balance (flow/clock_balance.tcl): planned in a session of its own on a global
# route and estimate of the cut tree, and applied here, before the stage's own route
source [file join [file dirname [info script]] clock_balance.tcl]
write_db $::env(RESULTS_DIR)/5_1_balance_in.odb
exec [info nameofexecutable] -no_init -no_splash -threads $::env(NUM_CORES) -exit \
    [file join $::env(AISRX_FLOW) clock_balance_plan.tcl] >@ stdout 2>@ stderr
apply_clock_balance $::env(RESULTS_DIR)/5_1_clock_balance_plan.tcl
file delete $::env(RESULTS_DIR)/5_1_balance_in.odb
set ::clock_balanced 1
