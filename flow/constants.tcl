# Constant nets and the helpers that find them, for the placement stage and the ECO

# The name of an odb object as the timing commands take it
proc sta_pin_of {iterm} {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} {
        utl::error FLW 994 "ECO: no single timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return $pin
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Constant nets: one tie cell beside each load
# Synthesis keeps the radix-4 units as modules of their own, so the constants that their
# parents tie to the unit's mode inputs reach them as ports. Inside, a tie cell and gates
# whose inputs are all constant (an inverter of the tie, some NAND and NOR gates) drive up to
# 132 inputs across each unit, and repair leaves such nets alone because they never switch:
# on run 015 they gave pins over 8 ns of slew at ss. Every load of a net that the timing
# graph holds constant gets a tie cell of its own beside it, as the floorplan's tie repair
# does for the tie cells of synthesis. Gates left without a load are removed. The tie cells
# and their nets are named PREFIX_N and PREFIX_net_N. Returns {tie cells named so, cells
# removed, nets split}.
#
# Folding the constants in synthesis instead (Yosys's opt_hier across the kept modules) was
# tried on the synthesis of run 017: it removed 30 registers that the parents' constants
# make constant (u_decoder.decision[29:25] among them), and sign-off's register
# correspondence then failed on 564 registers.
proc split_constant_nets {block prefix} {
    set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
            continue
        }
        set value [sta::pin_sim_logic_value [sta_pin_of $driver]]
        if {$value ni {0 1}} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] > 1} {
            lappend nets [list $net $value $loads]
        }
    }

    set added 0
    foreach entry $nets {
        lassign $entry net value loads
        set diodes {}
        set tie_nets {}
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
                lappend diodes $iterm
                continue
            }
            # A load that is itself constant is removed below with its output net.
            set name ${prefix}_$added
            set tie [odb::dbInst_create $block $tie_master $name]
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} {
                lassign [$inst getLocation] x y
            }
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            set tie_net [odb::dbNet_create $block ${prefix}_net_$added]
            [$tie findITerm [expr {$value ? "HI" : "LO"}]] connect $tie_net
            $iterm disconnect
            $iterm connect $tie_net
            lappend tie_nets $tie_net
            incr added
        }
        # An antenna diode of the old net goes to the new tie net whose tie lies nearest. It
        # is not removed: the antenna repair seems to name its diodes by count, so that a
        # freed number would give a name in use. The first ECO of run 016, which removed 39
        # diodes here, stopped with a segmentation fault in the antenna repair's diode
        # placement.
        foreach iterm $diodes {
            lassign [$iterm getAvgXY] ok x y
            set best ""
            foreach tie_net $tie_nets {
                foreach other [$tie_net getITerms] {
                    if {[$other isOutputSignal]} {
                        lassign [$other getAvgXY] ok tx ty
                        set d [expr {abs($tx - $x) + abs($ty - $y)}]
                        if {$best eq "" || $d < $best} {
                            set best $d
                            set nearest $tie_net
                        }
                    }
                }
            }
            $iterm disconnect
            if {$best ne ""} {
                $iterm connect $nearest
            }
        }
    }
    set removed 0
    # Cells that drive nothing now, the tie cells of synthesis among them, one after another,
    # since a removed gate may leave its own driver without a load. Names, not objects, are
    # queued, as a queued cell may be gone by its turn.
    set queue {}
    foreach entry $nets {
        lappend queue [[[driver_of [lindex $entry 0]] getInst] getName]
    }
    while {[llength $queue]} {
        set inst [$block findInst [lindex $queue 0]]
        set queue [lrange $queue 1 end]
        if {$inst eq "NULL"} {
            continue
        }
        set used 0
        set outs {}
        set ins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                lappend outs $net
                foreach other [$net getITerms] {
                    if {[$other isInputSignal]} {
                        set used 1
                    }
                }
                if {[llength [$net getBTerms]]} {
                    set used 1
                }
            } elseif {[$iterm isInputSignal]} {
                lappend ins $net
            }
        }
        if {$used} {
            continue
        }
        odb::dbInst_destroy $inst
        incr removed
        foreach net $outs {
            odb::dbNet_destroy $net
        }
        foreach net $ins {
            set driver [driver_of $net]
            if {$driver ne ""} {
                lappend queue [[$driver getInst] getName]
            } elseif {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
    }
    set ties 0
    foreach inst [$block getInsts] {
        if {[string match ${prefix}_* [$inst getName]]} {
            incr ties
        }
    }
    return [list $ties $removed [llength $nets]]
}
