# Netlist edits of the timing ECO: constant nets, long clock nets and the nets they touch

source [file join [file dirname [info script]] constants.tcl]

# Whether a point lies on a macro or within 10 um of one. The macros' boxes are read once.
proc over_macro {block x y} {
    if {![info exists ::eco_macro_boxes]} {
        set ::eco_macro_boxes {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend ::eco_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box $::eco_macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - 10000 && $x < $x1 + 10000 && $y > $y0 - 10000 && $y < $y1 + 10000} {
            return 1
        }
    }
    return 0
}

# Clock nets over the slew target: a buffer for the far loads
# On run 015 the level-4 nets of the clk tree reached pins up to 1.7 ns of slew at ss in
# sign-off (against 0.5 ns): the tree stage built them on estimates, and the router laid
# some of them 1.7 mm long on met1 and met2, with the loads gathered far from the driver.
# Each clock net whose worst load slew at the slow corner is over the target gets a
# clkbuf_16 that takes over its loads lying over 100 um from the driver. Returns the number
# of buffers.
proc buffer_clock_nets {block corner target} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set count 0
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            continue
        }
        set worst 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set slew [get_property [sta_pin_of $iterm] slew_max]
                set worst [expr {max($worst, $slew)}]
            }
        }
        if {$worst > $target} {
            lappend nets [list $net $driver $worst]
        }
    }
    foreach entry $nets {
        lassign $entry net driver worst
        lassign [$driver getAvgXY] ok dx dy
        set far {}
        set sx 0
        set sy 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] ok x y
            if {abs($x - $dx) + abs($y - $dy) > 100000} {
                lappend far $iterm
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
        }
        if {![llength $far]} {
            utl::warn FLW 990 [format "ECO: clock net %s reaches %.3f ns with every load near its driver" [$net getName] $worst]
            continue
        }
        # Several far loads: the buffer goes beside the one nearest their middle, which lies
        # in a row. One far load: the buffer goes half way to it, moved towards the driver
        # off any macro, so that it splits the wire.
        set mx [expr {$sx / [llength $far]}]
        set my [expr {$sy / [llength $far]}]
        if {[llength $far] > 1} {
            set best ""
            foreach iterm $far {
                lassign [$iterm getAvgXY] ok x y
                set d [expr {abs($x - $mx) + abs($y - $my)}]
                if {$best eq "" || $d < $best} {
                    set best $d
                    lassign [[$iterm getInst] getLocation] bx by
                }
            }
        } else {
            for {set f 0.5} {$f > 0.05} {set f [expr {$f - 0.05}]} {
                set bx [expr {round($dx + $f * ($mx - $dx))}]
                set by [expr {round($dy + $f * ($my - $dy))}]
                if {![over_macro $block $bx $by]} {
                    break
                }
            }
        }
        # The buffer is made here rather than by insert_buffer, whose legalizer stops with a
        # floating-point exception before detailed placement has been set up in this session.
        set buffer [odb::dbInst_create $block $master eco_clkbuf_$count]
        $buffer setLocation $bx $by
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block eco_clknet_$count]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $branch
        }
        utl::info FLW 991 [format "ECO: clock net %s (%.3f ns at %s): %d loads to eco_clkbuf_%d at %.0f %.0f um" \
            [$net getName] $worst $corner [llength $far] $count [expr {$bx / 1000.0}] [expr {$by / 1000.0}]]
        incr count
    }
    return $count
}

# Macro outputs: a buffer beside each pin that drives far or many loads
# The SRAM views allow 27.56 fF and a fanout of 4 on each output. Placement's repair kept
# the estimates 15% under the capacitance limit, but on run 015 the routed read data wires
# of the scratch banks ran through the south channel to the lanes at up to 77.6 fF, and the
# antenna diodes on such nets count as loads to repair (whose fanout repair then stops with
# ODB-1200 on a diode). Each macro output whose net reaches a load over 100 um away or more
# than 4 loads gets a buf_8 just off the macro, on the way from the pin to its loads, which
# takes over every load. Returns the number.
proc buffer_macro_outputs {block} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
    set count 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {![$pin isOutputSignal] || $net eq "NULL"} {
                continue
            }
            lassign [$pin getAvgXY] ok px py
            set loads {}
            set reach 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                    lassign [$iterm getAvgXY] ok x y
                    set reach [expr {max($reach, abs($x - $px) + abs($y - $py))}]
                }
            }
            if {[llength [$net getBTerms]] || ([llength $loads] <= 4 && $reach <= 100000)} {
                continue
            }
            # The buffer goes from the pin towards the loads' middle, to the first point off
            # the macros.
            set mx 0
            set my 0
            foreach iterm $loads {
                lassign [$iterm getAvgXY] ok x y
                set mx [expr {$mx + $x / double([llength $loads])}]
                set my [expr {$my + $y / double([llength $loads])}]
            }
            for {set f 0.0} {$f < 1.0} {set f [expr {$f + 0.02}]} {
                set bx [expr {round($px + $f * ($mx - $px))}]
                set by [expr {round($py + $f * ($my - $py))}]
                if {![over_macro $block $bx $by]} {
                    break
                }
            }
            set buffer [odb::dbInst_create $block $master eco_macrobuf_$count]
            $buffer setLocation $bx $by
            $buffer setPlacementStatus PLACED
            set out [odb::dbNet_create $block eco_macronet_$count]
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $out
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $out
            incr count
        }
    }
    return $count
}

# Each net's pins and their cells' places, to find the nets that an edit touched
proc net_signatures {block} {
    set found [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[[$inst getMaster] getName]@[$inst getLocation]@[$inst getOrient]"
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# Nets whose pins or cells changed lose their wires, so that the router lays them again.
proc unroute_touched_nets {block before} {
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set name [$net getName]
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[[$inst getMaster] getName]@[$inst getLocation]@[$inst getOrient]"
        }
        if {![dict exists $before $name] || [dict get $before $name] ne [lsort $pins]} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

# Nets at the router's markers, and the nets of cells within 2 um of a marker
proc marker_nets {report block} {
    set found {}
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    set net [$block findNet $name]
                    if {$net ne "NULL" && [lsearch -exact $found $net] < 0} {
                        lappend found $net
                    }
                }
            }
        } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
            set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
            set x0 [expr {round(($x0 - 2) * $dbu)}]
            set y0 [expr {round(($y0 - 2) * $dbu)}]
            set x1 [expr {round(($x1 + 2) * $dbu)}]
            set y1 [expr {round(($y1 + 2) * $dbu)}]
            foreach inst [$block getInsts] {
                set box [$inst getBBox]
                if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
                    continue
                }
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $found $net] < 0} {
                        lappend found $net
                    }
                }
            }
        }
    }
    close $in
    return $found
}
