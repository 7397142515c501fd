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

# Whether the straight line between two points passes over a macro (or within 10 um of one),
# sampled every 5 um
proc crosses_macro {x0 y0 x1 y1} {
    set steps [expr {max(1, (abs($x1 - $x0) + abs($y1 - $y0)) / 5000)}]
    for {set i 0} {$i <= $steps} {incr i} {
        set x [expr {$x0 + ($x1 - $x0) * $i / $steps}]
        set y [expr {$y0 + ($y1 - $y0) * $i / $steps}]
        if {[over_macro $x $y]} {
            return 1
        }
    }
    return 0
}
# The macro box under a point, with the 10 um halo of over_macro, or an empty list
proc macro_box_at {x y} {
    over_macro 0 0
    foreach box $::cts_macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - 10000 && $x < $x1 + 10000 && $y > $y0 - 10000 && $y < $y1 + 10000} {
            return $box
        }
    }
    return {}
}

# H-tree buffers on the far side of a macro row from their loads
# The tree builder's H-tree points fall on the macro rows, and legalization takes a buffer to
# either side. In run 019's tree, clkbuf_2_0_0_clk, clkbuf_3_0_0_clk and _3_1_, and the four
# level-4 buffers below them stood north of the middle row while every one of their 43
# register-side loads but two stood south of it, and clkbuf_4_12_0_clk and _4_13_ stood south
# with 24 of 25 loads north: the level-4 nets crossed the row twice, clknet_4_3_0_clk and
# clknet_4_12_0_clk ran up to 2.6 mm round the spectrum banks, and their split buffers saw
# 0.83 and 0.71 ns of slew in sign-off at ss. Level by level from the last, a buffer that
# reaches more than two thirds of its loads only across a macro moves straight across the
# first macro on the line to those loads' median, 10 um off its far edge, if the line from
# there passes over none; the level above then sees the moved buffers as its loads. The one crossing that the tree needs is so left to the
# highest level whose loads lie on both sides. Returns the number of buffers moved.
proc move_tree_buffers_across_macros {last_level} {
    set block [ord::get_db_block]
    set moved 0
    for {set level $last_level} {$level >= 1} {incr level -1} {
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![regexp "^clkbuf_${level}_\\d+_0_clk\$" $name]} {
                continue
            }
            lassign [$inst getLocation] bx by
            set count 0
            set xs {}
            set ys {}
            foreach iterm [[[$inst findITerm X] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    incr count
                    lassign [$iterm getAvgXY] ok x y
                    if {[crosses_macro $bx $by $x $y]} {
                        lappend xs $x
                        lappend ys $y
                    }
                }
            }
            if {3 * [llength $xs] <= 2 * $count} {
                continue
            }
            set mx [median $xs]
            set my [median $ys]
            # The first macro on the way from the buffer to the median
            set steps [expr {max(1, (abs($mx - $bx) + abs($my - $by)) / 5000)}]
            set box {}
            for {set i 0} {$i <= $steps && ![llength $box]} {incr i} {
                set box [macro_box_at [expr {$bx + ($mx - $bx) * $i / $steps}] \
                             [expr {$by + ($my - $by) * $i / $steps}]]
            }
            lassign $box x0 y0 x1 y1
            set height [[$inst getMaster] getHeight]
            if {$my > $y1 && $by < $y1} {
                set ny [expr {$y1 + 10000 + 1000}]
            } elseif {$my < $y0 && $by > $y0} {
                set ny [expr {$y0 - 10000 - 1000 - $height}]
            } else {
                utl::warn FLW 909 "$name: its loads' median lies beside the macro it faces, not across; left in place"
                continue
            }
            if {[over_macro $bx $ny] || [crosses_macro $bx $ny $mx $my]} {
                utl::warn FLW 909 "$name: no clear place across the macro at x [expr {$bx / 1000}] um; left in place"
                continue
            }
            $inst setLocation $bx $ny
            utl::info FLW 910 [format "%s moved from %.1f %.1f to %.1f %.1f um, across the macro at %.1f-%.1f um" \
                $name [expr {$bx / 1000.0}] [expr {$by / 1000.0}] [expr {$bx / 1000.0}] [expr {$ny / 1000.0}] \
                [expr {$y0 / 1000.0}] [expr {$y1 / 1000.0}]]
            incr moved
        }
    }
    return $moved
}

# Loads of the last H-tree level that their buffer reaches only across a macro
# After the move above, some level-4 nets still had a load or two across the middle row from
# the rest: on run 019's tree moved so, clkbuf_4_13_0_clk's one load south of the row (the
# others north of it) gave its net 0.58 ns of slew on the global route, and clkbuf_4_1_0_clk's
# north load 0.54 ns. Each such load goes to the nearest buffer of the same level that
# reaches it without crossing a macro, if there is one and it is no farther than the load's
# own buffer in a straight line; the clock balance that follows evens out the delays. Without
# that bound, run 024's tree sent clkload7 to a buffer 835.7 um away, and the balance then
# aimed at 5.649 ns with 75 delay stages (run 022: 5.154 ns, 12 stages). Diodes stay where
# they are. Returns the number of loads moved.
proc move_far_loads {last_level} {
    set block [ord::get_db_block]
    set buffers {}
    foreach inst [$block getInsts] {
        if {[regexp "^clkbuf_${last_level}_\\d+_0_clk\$" [$inst getName]]} {
            lappend buffers $inst
        }
    }
    set moved 0
    foreach inst $buffers {
        lassign [$inst getLocation] bx by
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {![$iterm isInputSignal] || [string match sky130_fd_sc_hd__diode* [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            lassign [$iterm getAvgXY] ok x y
            if {![crosses_macro $bx $by $x $y]} {
                continue
            }
            set best ""
            set best_distance 0
            foreach other $buffers {
                if {$other eq $inst} {
                    continue
                }
                lassign [$other getLocation] ox oy
                set distance [expr {abs($ox - $x) + abs($oy - $y)}]
                if {($best eq "" || $distance < $best_distance) && ![crosses_macro $ox $oy $x $y]} {
                    set best $other
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                continue
            }
            set own_distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$best_distance > $own_distance} {
                utl::info FLW 920 [format "%s/%s left on %s: the nearest buffer on its side is %.1f um away, its own %.1f um" \
                    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$inst getName] \
                    [expr {$best_distance / 1000.0}] [expr {$own_distance / 1000.0}]]
                continue
            }
            $iterm disconnect
            $iterm connect [[$best findITerm X] getNet]
            utl::info FLW 916 [format "%s/%s moved from %s to %s (%.1f um away)" [[$iterm getInst] getName] \
                [[$iterm getMTerm] getName] [$inst getName] [$best getName] [expr {$best_distance / 1000.0}]]
            incr moved
        }
    }
    return $moved
}

# A clock net cut in two: with HALVES, the loads are cut across the longer side of their box
# into two halves, each driven by a clkbuf_16 at the load nearest the half's median (loads of
# the H-tree stand in rows), and the loads that the driver reaches only across a macro get a
# buffer of their own for each side of the driver; without, a clkbuf_16 half way to the loads' median, moved towards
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
        # Loads that the driver reaches only across a macro get a buffer of their own among
        # them (in run 019, clknet_split_7 took a load south of the middle row with its others
        # north of it, and reached 0.69 ns of slew in sign-off); the rest are cut in halves.
        lassign [$inst getLocation] dx dy
        set near {}
        set far {}
        foreach load $loads {
            if {[crosses_macro $dx $dy [lindex $load 0] [lindex $load 1]]} {
                lappend far $load
            } else {
                lappend near $load
            }
        }
        if {![llength $near]} {
            set near $far
            set far {}
        }
        set groups {}
        if {[llength $near] >= 2} {
            set xs [lmap load $near {lindex $load 0}]
            set ys [lmap load $near {lindex $load 1}]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
            set sorted [lsort -integer -index $axis $near]
            set half [expr {[llength $sorted] / 2}]
            lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
        } else {
            lappend groups $near
        }
        # Far loads above the driver and far loads below it are two groups.
        foreach side {above below} {
            set group {}
            foreach load $far {
                if {([lindex $load 1] > $dy) == ($side eq "above")} {
                    lappend group $load
                }
            }
            if {[llength $group]} {
                lappend groups $group
            }
        }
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
