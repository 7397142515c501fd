# Clock tree edits shared by the tree stage and the global-route stage: cells and nets of the
# tree made in the database, and the cut of a clock net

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

# Whether a point lies on a macro or within 10 um of one. The macros' boxes are read once.
proc over_macro {x y} {
    if {![info exists ::cts_macro_boxes]} {
        set ::cts_macro_boxes {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend ::cts_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box $::cts_macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - 10000 && $x < $x1 + 10000 && $y > $y0 - 10000 && $y < $y1 + 10000} {
            return 1
        }
    }
    return 0
}
proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# A clock net cut in two: with HALVES, the loads are cut across the longer side of their box
# into two halves, each driven by a clkbuf_16 at the load nearest the half's median (loads of
# the H-tree stand in rows); without, a clkbuf_16 half way to the loads' median, moved towards
# the driver off any macro, takes them all. Buffers and nets are named clkbuf_split_N and
# clknet_split_N, counted in ::split_buffers.
if {![info exists ::split_buffers]} {
    set ::split_buffers 0
}
proc split_clock_net {inst halves} {
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] ok x y
            lappend loads [list $x $y $iterm]
        }
    }
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    if {!$halves} {
        lassign [$inst getLocation] dx dy
        set mx [median [lmap load $loads {lindex $load 0}]]
        set my [median [lmap load $loads {lindex $load 1}]]
        for {set f 0.5} {$f > 0.0} {set f [expr {$f - 0.05}]} {
            set bx [expr {round($dx + $f * ($mx - $dx))}]
            set by [expr {round($dy + $f * ($my - $dy))}]
            if {![over_macro $bx $by]} {
                break
            }
        }
        set groups [list $loads]
        set places [list [list $bx $by]]
    } else {
        if {[llength $loads] < 2} {
            return 0
        }
        set xs [lmap load $loads {lindex $load 0}]
        set ys [lmap load $loads {lindex $load 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -integer -index $axis $loads]
        set half [expr {[llength $sorted] / 2}]
        set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
        set places {}
        foreach group $groups {
            set mx [median [lmap load $group {lindex $load 0}]]
            set my [median [lmap load $group {lindex $load 1}]]
            set best ""
            foreach load $group {
                lassign $load x y iterm
                set d [expr {abs($x - $mx) + abs($y - $my)}]
                if {$best eq "" || $d < $best} {
                    set best $d
                    set place [[$iterm getInst] getLocation]
                }
            }
            lappend places $place
        }
    }
    foreach group $groups place $places {
        set buffer [clock_buffer $master clkbuf_split_$::split_buffers {*}$place]
        set branch [clock_net clknet_split_$::split_buffers]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        foreach load $group {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $branch
        }
        incr ::split_buffers
    }
    return 1
}
