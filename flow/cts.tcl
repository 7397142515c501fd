set block [ord::get_db_block]

# Clock input buffer
# The clk pin sits at the core's south-east corner, about 2 mm from the tree's root, and the
# port's buf_4 drove 0.40 pF there with 1.69 ns of slew at the slow corner (run 007). A
# clkbuf_16 beside the pin takes over that wire. It goes in after the tree, because the
# tree builder rebalanced against it and came out 0.8 ns later.
set clock_port [$block findBTerm clk]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set core [$block getCoreArea]
set x [expr {min(max([$pin_box xMin], [$core xMin] + 5000), [$core xMax] - 20000) / 1000.0}]
set y [expr {min(max([$pin_box yMin], [$core yMin] + 5000), [$core yMax] - 20000) / 1000.0}]
insert_buffer -net [[$clock_port getNet] getName] -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $x $y] \
    -buffer_name clk_input_buffer -net_name clk_input

source [file join [file dirname [info script]] clock_edit.tcl]


# Port budgets count from the built tree, so the SDC is read again with propagated clocks
# before repair. The flow has unset SDC_FILE by now.
set ::clock_tree_built 1
source $::env(AISRX_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Clock pin slew
# Sign-off allows 150 ps of clock pin slew at the typical corner. The tree builder sizes its
# buffers to the Liberty limits, and run 009's tree gave a ring-bank flop 435 ps at typical.
# A clkbuf_4 reaches 150 ps at typical with the load that gives it 0.24 ns at the slow corner,
# at which the flow times; on long leaf wires run 010 read 150 ps at typical against 0.23 ns
# here. So every tree driver whose worst load pin passes 0.21 ns is taken one size up, pass
# by pass.
set ::clock_slew_limit 0.21
set ::clock_sizes {
    {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
    {sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
    {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
}

# Every cell that drives a clock net below the two ports: tree buffers and inverters, the
# clock input buffer, leaf buffers and clock gates
proc clock_drivers {} {
    set block [ord::get_db_block]
    set drivers {}
    set pending {}
    foreach port {clk aclk} {
        lappend pending [[$block findBTerm $port] getNet]
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[string match sky130_fd_sc_hd__sdlclkp* $name]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} {
                    continue
                }
                set out [$inst findITerm GCLK]
            } elseif {[string match sky130_fd_sc_hd__clkbuf* $name] || [string match sky130_fd_sc_hd__clkinv* $name]} {
                set out [$inst findITerm X]
                if {$out eq "NULL"} {
                    set out [$inst findITerm Y]
                }
            } else {
                continue
            }
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend drivers $inst
                lappend pending [$out getNet]
            }
        }
    }
    return $drivers
}

proc worst_load_slew {inst} {
    set worst 0.0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            if {$pin eq "NULL" || $pin eq ""} {
                utl::error FLW 958 "no timing pin for [[$load getInst] getName]/[[$load getMTerm] getName]"
            }
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

proc next_size {master} {
    foreach sizes $::clock_sizes {
        set at [lsearch -exact $sizes $master]
        if {$at >= 0 && $at + 1 < [llength $sizes]} {
            return [lindex $sizes [expr {$at + 1}]]
        }
    }
    return ""
}

set drivers [clock_drivers]
set upsized 0
for {set pass 0} {$pass < 4} {incr pass} {
    set over 0
    set changed 0
    set worst 0.0
    foreach inst $drivers {
        set slew [worst_load_slew $inst]
        set worst [expr {max($worst, $slew)}]
        if {$slew <= $::clock_slew_limit} {
            continue
        }
        incr over
        set bigger [next_size [[$inst getMaster] getName]]
        if {$bigger ne ""} {
            replace_cell [$inst getName] $bigger
            incr changed
        }
    }
    utl::info FLW 959 "clock slew pass $pass: [llength $drivers] drivers, worst load slew [format %.3f $worst] ns, $over over $::clock_slew_limit ns, $changed upsized"
    incr upsized $changed
    if {!$changed} {
        break
    }
}
utl::info FLW 960 "$upsized clock drivers upsized for clock pin slew, $over still over"

# A register clock pin still over the limit hangs on a net whose driver is at its largest
# size, a long leaf. It gets a clkbuf_4 of its own beside it. SRAM pins are left to the
# clkbuf_16 that flow/cts_pre.tcl put beside the macro. A trial on run 010's placement
# buffered a ring bank pin on the core's north edge here, and the legalizer took the
# clkbuf_4 432 um away.
proc clock_sinks {} {
    set sinks {}
    foreach inst [clock_drivers] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                set master [[$load getInst] getMaster]
                if {[$load isInputSignal] && ![$master isBlock] &&
                        [regexp {^sky130_fd_sc_hd__(s?dfxtp|dlxtn)_} [$master getName]]} {
                    lappend sinks $load
                }
            }
        }
    }
    return $sinks
}
proc pin_slew {iterm} {
    return [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
}
# Every pin is measured before the first buffer goes in: a changed net has no wire until
# the next estimate, and its other pins then read too little slew (in the first version of
# this pass, 20 pins were left over the limit that way).
set sink_buffers 0
set sinks [clock_sinks]
set slow_sinks {}
foreach iterm $sinks {
    if {[pin_slew $iterm] > $::clock_slew_limit} {
        lappend slow_sinks $iterm
    }
}
foreach iterm $slow_sinks {
    set box [$iterm getBBox]
    set near [clock_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] clkbuf_sink_$sink_buffers [$box xMin] [$box yMin]]
    set branch [clock_net clknet_sink_$sink_buffers]
    set upstream [$iterm getNet]
    $iterm disconnect
    [$near findITerm A] connect $upstream
    [$near findITerm X] connect $branch
    $iterm connect $branch
    incr sink_buffers
}
estimate_parasitics -placement
set over 0
set worst 0.0
foreach iterm [clock_sinks] {
    set slew [pin_slew $iterm]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $::clock_slew_limit} {
        incr over
    }
}
utl::info FLW 964 "$sink_buffers of [llength $sinks] clock pins buffered on their own; worst clock pin slew [format %.3f $worst] ns, $over over $::clock_slew_limit ns"

# A chain of clkbuf_2 stages, about 0.18 ns each at the slow corner, in front of a pin
set ::delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
set ::delay_stages 0
proc add_delay {root count} {
    lassign [[$root getInst] getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
        set stage [clock_buffer $::delay_master clkdelay_$::delay_stages [expr {$x - 3000 * ($i + 1)}] $y]
        set net [clock_net clkdelay_net_$::delay_stages]
        set upstream [$root getNet]
        $root disconnect
        [$stage findITerm A] connect $upstream
        [$stage findITerm X] connect $net
        $root connect $net
        incr ::delay_stages
    }
}

proc slow_arrival {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk slow] * 1e9}]
}

# Early leaf cells
# The tree builder hangs a few leaf cells straight on a net of its last H-tree level, a
# stage ahead of the rest. In a trial on run 010's placement 11 of them put their registers
# up to 0.5 ns before the mean. Each leaf cell more than 0.25 ns ahead of the leaf cells'
# mean gets delay stages for the difference.
lassign [::clock_arrival::measure clk] name pins means
set leaf_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__sdlclkp* $master]} {
        lappend leaf_pins [$inst findITerm CLK]
    } elseif {[string match clkbuf_free_* [$inst getName]]} {
        lappend leaf_pins [$inst findITerm A]
    }
}
set arrivals [lmap iterm $leaf_pins {slow_arrival $iterm}]
set leaf_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set early 0
foreach iterm $leaf_pins arrival $arrivals {
    if {$arrival < $leaf_mean - 0.25} {
        add_delay $iterm [expr {int(floor(($leaf_mean - $arrival) / 0.18 + 0.5))}]
        incr early
    }
}
estimate_parasitics -placement
utl::info FLW 955 "$early of [llength $leaf_pins] leaf cells ahead of their mean of [format %.3f $leaf_mean] ns, $::delay_stages delay stages"

# aclk balance
# aclk's edges leave the divider aligned with clk's, and its 95 registers have a shallow tree
# of their own. Its root gets delay stages until its mean meets clk's.
proc clock_mean {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    return [expr {[dict get $means slow] * 1e9}]
}
for {set pass 0} {$pass < 2} {incr pass} {
    foreach iterm [[[$block findBTerm aclk] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set root $iterm
        }
    }
    add_delay $root [expr {int(floor(([clock_mean clk] - [clock_mean aclk]) / 0.18 + 0.5))}]
    estimate_parasitics -placement
    utl::info FLW 956 "clock means after balance pass $pass: clk [format %.3f [clock_mean clk]] ns, aclk [format %.3f [clock_mean aclk]] ns"
}
utl::info FLW 957 "$::delay_stages delay stages in all"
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
