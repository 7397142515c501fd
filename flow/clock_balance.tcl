# Clock branch balance on the first global route
#
# The tree builder balances clk on straight-line estimates, before the route. In run 018 its
# branches came out far apart once routed: at the slow corner (sign-off's extraction) the
# registers below the 32 split buffers of the last H-tree level had means from 4.80 to
# 6.34 ns. The level-4 buffers of the west half stood on the north edge of the middle macro
# row while their loads lay south of it, and clknet_4_12_0_clk and clknet_4_3_0_clk took
# 2.6 mm of met3 and met4 each round the spectrum banks. The worst setup path of sign-off
# (-0.613 ns, the decoder's best_metric) launched through such a branch at 5.76 ns and was
# captured through an early one at 4.36 ns. The global route already has those detours, so the
# branches are measured here, on its parasitics, and balanced before the stage's repair.
#
# Each branch whose register mean lies ahead of the target by more than a split buffer's own
# delay into one load gets a chain between its split buffer and its branch net: the split
# buffer drives a chain of clkbuf_2 stages, and a new clkbuf_16 beside it takes the branch net
# over, as the split buffer drove it. The target is the 90th percentile of clk's register
# arrivals at the slow corner, so that the latest tenth, behind the long nets, stays as it is
# and no branch is moved past it. aclk, whose 95 registers have a shallow tree of their own,
# gets clkbuf_2 stages at its root up to clk's expected mean after the balance.
#
# The stage counts come from two delays at the slow corner, read on run 018's route with
# sign-off's extraction: a split buffer (clkbuf_16) into one clkbuf_2 input beside it takes
# 0.26 ns, and each clkbuf_2 stage into the next 0.165 ns.
#
# The plan is made on a global route and estimate of a session of its own, and the stage applies
# it at the end of its start script, so that its own route, estimate and repair follow with the
# new cells in place; the branch means are measured again on the stage's route and written
# beside the plan. Edits made in the stage's session after an estimate there stopped its
# repair_design with EST-0104 (an inconsistent parasitics state, whether or not the edits were
# routed incrementally and estimated again), and made inside an incremental route they crashed
# the legalizer's update of the router. The project SDC, which holds the arrival helper, is read
# ahead of each estimate that the measurements use.

set ::balance_split_ns 0.26
set ::balance_stage_ns 0.165

# The clock drivers above a register clock pin, from the pin up to the port
proc clock_ancestors {iterm} {
    set chain {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        lappend chain $inst
        set net "NULL"
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
                set net [$pin getNet]
            }
        }
    }
    return $chain
}

# The branch of a register clock pin: the nearest split buffer above it whose input a buffer of
# the H-tree's levels drives, or ""
proc clock_branch {iterm} {
    foreach inst [clock_ancestors $iterm] {
        if {![string match clkbuf_split_* [$inst getName]]} {
            continue
        }
        foreach other [[[$inst findITerm A] getNet] getITerms] {
            if {[$other isOutputSignal] && [regexp {^clkbuf_\d+_\d+_0_clk$} [[$other getInst] getName]]} {
                return $inst
            }
        }
    }
    return ""
}

# Register means by branch at the slow corner: {target {branch {sinks mean}} clk_mean}
proc branch_means {} {
    lassign [::clock_arrival::measure clk] name pins means
    if {![dict size $pins]} {
        utl::error FLW 932 "clock balance: clk has no propagated latency"
    }
    set arrivals {}
    set groups [dict create]
    dict for {pin corners} $pins {
        set ns [expr {[dict get $corners slow] * 1e9}]
        lappend arrivals $ns
        set branch [clock_branch [sta::sta_to_db_pin $pin]]
        if {$branch ne ""} {
            dict lappend groups [$branch getName] $ns
        }
    }
    set sorted [lsort -real $arrivals]
    set target [lindex $sorted [expr {int(floor(0.9 * [llength $sorted]))}]]
    set found [dict create]
    dict for {branch times} $groups {
        dict set found $branch [list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
    return [list $target $found [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
}

proc aclk_mean {} {
    lassign [::clock_arrival::measure aclk] name pins means
    if {![dict size $pins]} {
        utl::error FLW 933 "clock balance: aclk has no propagated latency"
    }
    return [list [dict size $pins] [expr {[dict get $means slow] * 1e9}]]
}

# A clkbuf_2 stage in front of a load pin, 3 um west of its cell
proc balance_stage {iterm index} {
    set block [ord::get_db_block]
    lassign [[$iterm getInst] getLocation] x y
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2] clkbal_$index]
    $stage setLocation [expr {max([[$block getCoreArea] xMin], $x - 3000)}] $y
    $stage setPlacementStatus PLACED
    set net [odb::dbNet_create $block clkbal_net_$index]
    $net setSigType CLOCK
    set upstream [$iterm getNet]
    $iterm disconnect
    [$stage findITerm A] connect $upstream
    [$stage findITerm X] connect $net
    $iterm connect $net
}

# The plan, in a session of its own (flow/clock_balance_plan.tcl): stages per branch and at
# aclk's root, written to FILE as a Tcl list
proc plan_clock_balance {file} {
    lassign [branch_means] target before clk_before sinks
    lassign [aclk_mean] aclk_sinks aclk_before
    set plan [dict create]
    set shifted 0.0
    dict for {branch figures} $before {
        lassign $figures count mean
        set wanted [expr {$target - $mean}]
        if {$wanted < $::balance_split_ns - 0.08} {
            continue
        }
        set stages [expr {max(0, int(round(($wanted - $::balance_split_ns) / $::balance_stage_ns)))}]
        dict set plan $branch $stages
        set shifted [expr {$shifted + $count * ($::balance_split_ns + $stages * $::balance_stage_ns)}]
    }
    set clk_expected [expr {$clk_before + $shifted / $sinks}]
    set aclk_stages [expr {max(0, int(round(($clk_expected - $aclk_before) / $::balance_stage_ns)))}]
    set out [open $file w]
    puts $out [list $target $sinks $clk_before $clk_expected $aclk_before $aclk_stages $before $plan]
    close $out
}

# The edits of a plan and their legalization, in the stage's session
proc apply_clock_balance {file} {
    set block [ord::get_db_block]
    set in [open $file]
    set ::clock_balance_plan [read $in]
    close $in
    lassign $::clock_balance_plan target sinks clk_before clk_expected aclk_before aclk_stages before plan
    set index 0
    set branch_index 0
    set branch_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    dict for {branch stages} $plan {
        set split [$block findInst $branch]
        if {$split eq "NULL"} {
            utl::error FLW 936 "clock balance: no split buffer $branch in the stage's database"
        }
        set out_iterm [$split findITerm X]
        set branch_net [$out_iterm getNet]
        set driver [odb::dbInst_create $block $branch_master clkbal_branch_$branch_index]
        $driver setLocation {*}[$split getLocation]
        $driver setPlacementStatus PLACED
        set chain_net [odb::dbNet_create $block clkbal_branch_net_$branch_index]
        $chain_net setSigType CLOCK
        $out_iterm disconnect
        $out_iterm connect $chain_net
        [$driver findITerm A] connect $chain_net
        [$driver findITerm X] connect $branch_net
        for {set i 0} {$i < $stages} {incr i} {
            balance_stage [$driver findITerm A] $index
            incr index
        }
        incr branch_index
    }
    set root ""
    foreach iterm [[[$block findBTerm aclk] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set root $iterm
        }
    }
    if {$root eq ""} {
        utl::error FLW 935 "clock balance: aclk drives no clock cell"
    }
    for {set i 0} {$i < $aclk_stages} {incr i} {
        balance_stage $root $index
        incr index
    }
    utl::info FLW 934 [format "clock balance: %d of %d clk branches behind a chain, %d clkbuf_2 stages (%d at aclk's root); target %.3f ns" \
        [dict size $plan] [dict size $before] $index $aclk_stages $target]
    detailed_placement
}

# The branch means again on the stage's own route, beside the plan
proc report_clock_balance {report} {
    lassign $::clock_balance_plan target sinks clk_before clk_expected aclk_before aclk_stages before plan
    lassign [branch_means] target_after after clk_after
    lassign [aclk_mean] aclk_sinks aclk_after
    set out [open $report w]
    puts $out "# Clock branch balance on the first global route (flow/clock_balance.tcl), slow corner"
    puts $out [format "target %.3f ns (90th percentile of %d clk register arrivals); clk mean %.3f ns before, %.3f expected, %.3f after; aclk mean %.3f ns before, %.3f after, %d stages" \
        $target $sinks $clk_before $clk_expected $clk_after $aclk_before $aclk_after $aclk_stages]
    puts $out [format "%-18s %6s %9s %7s %9s" branch sinks before_ns stages after_ns]
    dict for {branch figures} $before {
        lassign $figures count mean
        set stages [expr {[dict exists $plan $branch] ? [dict get $plan $branch] : "-"}]
        set later [expr {[dict exists $after $branch] ? [format %.3f [lindex [dict get $after $branch] 1]] : "-"}]
        puts $out [format "%-18s %6d %9.3f %7s %9s" $branch $count $mean $stages $later]
    }
    close $out
}
