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

# A pin far from every pin of its leaf gets a pair of buffers: a clkbuf_8 beside the nearest
# leaf pin takes the long wire, and a clkbuf_4 beside the pin drives it. In run 007 the
# nearest leaf driver was up to 787 um from an SRAM clock pin, which saw 447 ps of slew at
# the typical corner. Run 009 put only the clkbuf_4 beside the pin: the long wire then
# stretched the leaf net itself (936 um for the lockup latch's leaf), and a pin on an edge
# that faces the core's edge had its buffer put across the macro, 430 um away.
set hook_near [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set hook_far [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
proc clamp_to_core {x y} {
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max($x, [$core xMin] + 1000), [$core xMax] - 8000)}]
    set y [expr {min(max($y, [$core yMin] + 1000), [$core yMax] - 4000)}]
    return [list $x $y]
}
proc clock_buffer {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    lassign [clamp_to_core $x $y] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}
proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}
set buffered 0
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
            set other [$iterm getBBox]
            set distance [expr {abs([$other xMin] - $x) + abs([$other yMin] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
                set best_x [$other xMin]
                set best_y [$other yMin]
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 952 "no register leaf below $net_name for $inst_name/$pin"
    }
    if {$best_distance > 100000} {
        # Beside the macro, 5 um out from an edge, level with the pin or at the corner nearest
        # it; a latch: on the pin. A point that the core's edge pushes back onto the macro is
        # left out: in run 010 a ring bank's north pin, on the core's edge, had its buffer put
        # there and legalized 430 um away.
        set macro [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            set west [expr {[$macro xMin] - 10000}]
            set east [expr {[$macro xMax] + 5000}]
            set south [expr {[$macro yMin] - 10000}]
            set north [expr {[$macro yMax] + 5000}]
            set points {}
            foreach px [list $west $east] {
                foreach py [list $y [$macro yMin] [expr {[$macro yMax] - 3000}]] {
                    lappend points [list $px $py]
                }
            }
            foreach py [list $south $north] {
                foreach px [list $x [$macro xMin] [expr {[$macro xMax] - 3000}]] {
                    lappend points [list $px $py]
                }
            }
        } else {
            set points [list [list $x $y]]
        }
        set near_x ""
        set near_distance 0
        foreach point $points {
            lassign [clamp_to_core {*}$point] px py
            if {[[$inst getMaster] isBlock] && $px > [$macro xMin] - 3000 && $px < [$macro xMax] &&
                    $py > [$macro yMin] - 3000 && $py < [$macro yMax]} {
                continue
            }
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$near_x eq "" || $distance < $near_distance} {
                lassign [list $px $py] near_x near_y
                set near_distance $distance
            }
        }
        if {$near_x eq ""} {
            utl::error FLW 965 "no place beside $inst_name for the buffer of $pin"
        }
        # Where no place lies within 100 um of the pin (a macro in a corner of the core, with
        # its pin on the core's edge), the buffer beside it is a clkbuf_16 for the long wire.
        set near_master $hook_near
        if {$near_distance > 100000} {
            set near_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
        }
        set far [clock_buffer $hook_far clkbuf_hook_src_$buffered $best_x $best_y]
        set near [clock_buffer $near_master clkbuf_hook_$buffered $near_x $near_y]
        set trunk [clock_net clknet_hook_src_$buffered]
        set branch [clock_net clknet_hook_$buffered]
        [$far findITerm A] connect $best
        [$far findITerm X] connect $trunk
        [$near findITerm A] connect $trunk
        [$near findITerm X] connect $branch
        [$inst findITerm $pin] connect $branch
        incr buffered
    } else {
        [$inst findITerm $pin] connect $best
    }
    utl::info FLW 953 "$inst_name/$pin on [$best getName], [expr {$best_distance / 1000.0}] um from its nearest pin"
}
utl::info FLW 954 "$buffered hooked clock pins buffered at both ends"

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
# by pass, and the domain balance below then sees the new delays.
set ::clock_slew_limit 0.21
set ::clock_sizes {
    {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
    {sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16}
    {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
}

# Every cell that drives a clock net below the two ports: tree buffers and inverters, the
# clock input buffer, hook buffers and clock gates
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

# A clock pin still over the limit hangs on a net whose driver is at its largest size: a
# trunk net that the tree builder left a register on, or a long leaf. It gets a clkbuf_4 of
# its own beside it, which the domain balance below then sees.
proc clock_sinks {} {
    set sinks {}
    foreach inst [clock_drivers] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                set name [[[$load getInst] getMaster] getName]
                if {[$load isInputSignal] && ![string match sky130_fd_sc_hd__clkbuf* $name] &&
                        ![string match sky130_fd_sc_hd__clkinv* $name]} {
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
    set near [clock_buffer $hook_near clkbuf_sink_$sink_buffers [$box xMin] [$box yMin]]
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

# Domain balance
# The tree builder balances the five gated trees, the free register tree and aclk coarsely.
# In run 007 the domain means at the slow corner spread from 5.52 ns (decoder) to 6.90 ns
# (FFT), and aclk arrived 5 ns ahead of clk, which cost 1,304 hold buffers. Each domain
# gets a chain of small clock buffers at its root until its mean meets the latest clk domain.
proc clock_domain {net} {
    global clock_domains
    if {$net eq "NULL"} {
        return ""
    }
    set name [$net getName]
    if {[info exists clock_domains($name)]} {
        return $clock_domains($name)
    }
    set domain ""
    if {[llength [$net getBTerms]]} {
        set domain [list port [[lindex [$net getBTerms] 0] getName]]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]]} {
            set domain [list gate [$inst getName]]
        } elseif {[$inst findITerm A] ne "NULL"} {
            set domain [clock_domain [[$inst findITerm A] getNet]]
        }
    }
    set clock_domains($name) $domain
    return $domain
}

proc domain_means {} {
    global clock_domains
    array unset clock_domains
    set times {}
    foreach clock {clk aclk} {
        lassign [::clock_arrival::measure $clock] name pins means
        dict for {pin corners} $pins {
            dict lappend times [clock_domain [[sta::sta_to_db_pin $pin] getNet]] [dict get $corners slow]
        }
    }
    return [dict map {domain values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e9}}]
}

# The gate's clock pin, the free register tree's root buffer or aclk's first buffer
proc domain_root {domain} {
    set block [ord::get_db_block]
    lassign $domain kind name
    if {$kind eq "gate"} {
        return [[$block findInst $name] findITerm CLK]
    }
    if {$name eq "aclk"} {
        foreach iterm [[[$block findBTerm aclk] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                return $iterm
            }
        }
    }
    foreach inst [$block getInsts] {
        if {[string match clkbuf_regs_0_* [$inst getName]]} {
            return [$inst findITerm A]
        }
    }
    utl::error FLW 955 "no root buffer for $domain"
}

proc add_delay {root count} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2]
    lassign [[$root getInst] getLocation] x y
    for {set i 1} {$i <= $count} {incr i} {
        set stage [odb::dbInst_create $block $master clkdelay_$::clock_delay_stages]
        $stage setLocation [expr {$x - 3000 * $i}] $y
        $stage setPlacementStatus PLACED
        set net [odb::dbNet_create $block clkdelay_net_$::clock_delay_stages]
        $net setSigType CLOCK
        set upstream [$root getNet]
        $root disconnect
        [$stage findITerm A] connect $upstream
        [$stage findITerm X] connect $net
        $root connect $net
        incr ::clock_delay_stages
    }
}

# A clkbuf_2 stage with its short wire takes about 0.18 ns at the slow corner.
set ::clock_delay_stages 0
set means [domain_means]
for {set pass 0} {$pass < 2} {incr pass} {
    set target [tcl::mathfunc::max {*}[dict values [dict filter $means key {gate *} {port clk}]]]
    dict for {domain mean} $means {
        set count [expr {int(floor(($target - $mean) / 0.18 + 0.5))}]
        if {$count > 0 && $domain ne ""} {
            add_delay [domain_root $domain] $count
        }
    }
    estimate_parasitics -placement
    set means [domain_means]
    utl::info FLW 956 "clock domain means after balance pass $pass: [dict map {domain mean} $means {format %.3f $mean}]"
}
utl::info FLW 957 "$::clock_delay_stages delay stages in the clock domains"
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
