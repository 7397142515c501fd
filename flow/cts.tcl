set block [ord::get_db_block]

# SRAM clock pins on the nearest register leaf of their own net
# A leaf is a tree net that reaches flops, found by walking down from the SRAM's original
# net through the tree's buffers, never past a clock gate.
proc leaf_nets {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set reaches_flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            set name [$master getName]
            if {[string match sky130_fd_sc_hd__clk*buf* $name] || [string match sky130_fd_sc_hd__clkinv* $name]} {
                set out [[$iterm getInst] findITerm X]
                if {$out eq "NULL"} {
                    set out [[$iterm getInst] findITerm Y]
                }
                if {[$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
            } elseif {[string match sky130_fd_sc_hd__sdfxtp* $name]} {
                set reaches_flops 1
            }
        }
        if {$reaches_flops} {
            lappend leaves $net
        }
    }
    return $leaves
}

foreach entry $::aisrx_sram_clocks {
    lassign $entry inst_name pin net_name
    set inst [$block findInst $inst_name]
    set box [[$inst findITerm $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf [leaf_nets [$block findNet $net_name]] {
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver_box [[$iterm getInst] getBBox]
                set distance [expr {abs([$driver_box xMin] - $x) + abs([$driver_box yMin] - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 952 "no register leaf below $net_name for $inst_name/$pin"
    }
    [$inst findITerm $pin] connect $best
    utl::info FLW 953 "$inst_name/$pin on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
}

# Port budgets count from the built tree, so the SDC is read again with propagated clocks
# before repair. The flow has unset SDC_FILE by now.
set ::clock_tree_built 1
source $::env(AISRX_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
source [file join $::env(AISRX_SCRIPTS) clock_tree.tcl]
clock_tree_report $::env(REPORTS_DIR)/4_clock_tree_before_repair.rpt

source [file join [file dirname [info script]] stage_report.tcl]
set ::env(SETUP_SLACK_MARGIN) [stage_margin cts]
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
clock_tree_report $::env(REPORTS_DIR)/4_clock_tree.rpt
stage_report cts
