# Netlist edits of the timing ECO: constant nets, macro outputs and the nets they touch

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
