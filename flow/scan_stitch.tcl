# Scan chains, stitched by location after global placement
# The clk flops are cut into vertical stripes, one a chain. The aclk flops close the last
# chain behind one lockup latch, and no chain may end on the first stage of a reset
# synchronizer.

set block [ord::get_db_block]
set chains 8
set lib_db [ord::get_db]

proc scan_clock_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set source [$inst findITerm CLK]
        if {$source eq "NULL"} {
            set source [$inst findITerm A]
        }
        if {$source eq "NULL" || [$source getNet] eq "NULL"} {
            return ""
        }
        set net [$source getNet]
    }
}

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops by clock
set core_flops {}
set axi_flops {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdfxtp_* [[$inst getMaster] getName]]} {
        continue
    }
    set root [scan_clock_root [[$inst findITerm CLK] getNet]]
    lassign [scan_center $inst] x y
    switch -- $root {
        clk {lappend core_flops [list $inst $x $y]}
        aclk {lappend axi_flops [list $inst $x $y]}
        default {utl::error FLW 941 "[$inst getName] is clocked from '$root', not clk or aclk"}
    }
}
set total [expr {[llength $core_flops] + [llength $axi_flops]}]
utl::info FLW 942 "[llength $core_flops] clk flops, [llength $axi_flops] aclk flops"

# Chain lengths, balanced to one flop
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
}
set last_core [expr {[lindex $lengths end] - [llength $axi_flops]}]
if {$last_core < 1} {
    utl::error FLW 943 "the aclk flops do not fit in one chain"
}

# Stripes of clk flops by x, one a chain
# Each stripe is walked in columns about 20 um wide, up one column and down the next, so
# that each scan wire is a short hop to a neighbour.
proc scan_walk {flops column_width} {
    set xs [lmap entry $flops {lindex $entry 1}]
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set columns [expr {max(1, int(ceil(double($right - $left) / $column_width)))}]
    set width [expr {double($right - $left + 1) / $columns}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set members {}
        foreach entry $flops {
            if {int(([lindex $entry 1] - $left) / $width) == $column} {
                lappend members $entry
            }
        }
        set members [lsort -integer -index 2 $members]
        if {$column % 2} {
            set members [lreverse $members]
        }
        lappend order {*}$members
    }
    return $order
}

set column_width [expr {20 * [$block getDbUnitsPerMicron]}]
set core_flops [lsort -integer -index 1 $core_flops]
set order {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set count [expr {$chain == $chains - 1 ? $last_core : [lindex $lengths $chain]}]
    lappend order [scan_walk [lrange $core_flops $start [expr {$start + $count - 1}]] $column_width]
    incr start $count
}

# The aclk flops after the last stripe
set axi_flops [scan_walk $axi_flops $column_width]
set last_stripe [lindex $order end]
lset order end [concat $last_stripe $axi_flops]

# No chain ends on a synchronizer's first stage
for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [lindex $order $chain]
    set tail [lindex $flops end 0]
    if {[regexp {^u_(core|axi)_reset/stage\\?\[0\\?\]} [$tail getName]]} {
        set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
        lset order $chain $flops
    }
}

# Connections
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_pins {}
set port_buffer [$lib_db findMaster sky130_fd_sc_hd__buf_4]
set latch_master [$lib_db findMaster sky130_fd_sc_hd__dlxtn_1]
set report_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report_file "# chain length scan_in scan_out first last"

for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [lindex $order $chain]
    lassign [lindex $flops 0] first x y

    # Input buffer at the pin
    set port [$block findBTerm scan_in\[$chain\]]
    set pin_box [$port getBBox]
    set buffer [odb::dbInst_create $block $port_buffer scan_in_buffer_$chain]
    $buffer setLocation [$pin_box xMin] [$pin_box yMax]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$port getNet]
    set data [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm X] connect $data

    set previous ""
    set hops 0
    foreach entry $flops {
        set flop [lindex $entry 0]
        if {$previous ne ""} {
            incr hops [expr {abs([lindex $entry 1] - $previous_x) + abs([lindex $entry 2] - $previous_y)}]
        }
        lassign $entry - previous_x previous_y
        lappend enable_pins [$flop findITerm SCE]
        if {$previous ne ""} {
            set data [[$previous findITerm Q] getNet]

            # Lockup latch where the chain passes from the clk tree to the aclk tree
            set previous_clock [[$previous findITerm CLK] getNet]
            if {[scan_clock_root $previous_clock] ne [scan_clock_root [[$flop findITerm CLK] getNet]]} {
                lassign [scan_center $flop] x y
                set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
                $latch setLocation $x $y
                $latch setPlacementStatus PLACED
                [$latch findITerm D] connect $data
                [$latch findITerm GATE_N] connect $previous_clock
                set data [odb::dbNet_create $block scan_lockup_out_$chain]
                [$latch findITerm Q] connect $data
                utl::info FLW 944 "chain $chain: lockup latch between [$previous getName] and [$flop getName]"
            }
        }
        [$flop findITerm SCD] connect $data
        set previous $flop
    }

    # Output buffer at the pin, in place of whatever held scan_out low
    set port [$block findBTerm scan_out\[$chain\]]
    set port_net [$port getNet]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            foreach other [$tie getITerms] {
                if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                    utl::error FLW 945 "scan_out\[$chain\] is driven by [$tie getName], which has inputs"
                }
            }
            odb::dbInst_destroy $tie
        }
    }
    set pin_box [$port getBBox]
    set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$chain]
    $buffer setLocation [$pin_box xMin] [$pin_box yMax]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$previous findITerm Q] getNet]
    [$buffer findITerm X] connect $port_net

    puts $report_file "$chain [llength $flops] scan_in\[$chain\] scan_out\[$chain\] [$first getName] [$previous getName]"
    utl::info FLW 949 "chain $chain: [llength $flops] flops, [expr {$hops / [$block getDbUnitsPerMicron]}] um between them"
}
close $report_file

# Scan enable tree
# repair_design re-estimates a net after every buffer it adds, which takes hours on a net
# of 12,000 pins. The tree is built here instead, from groups of neighbours along the chains.
proc scan_enable_level {block master prefix pins group} {
    set drivers {}
    for {set start 0} {$start < [llength $pins]} {incr start $group} {
        set members [lrange $pins $start [expr {$start + $group - 1}]]
        set x 0
        set y 0
        foreach pin $members {
            set box [[$pin getInst] getBBox]
            incr x [$box xMin]
            incr y [$box yMin]
        }
        set index [llength $drivers]
        set buffer [odb::dbInst_create $block $master ${prefix}_$index]
        $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${prefix}_net_$index]
        [$buffer findITerm X] connect $net
        foreach pin $members {
            $pin connect $net
        }
        lappend drivers [$buffer findITerm A]
    }
    return $drivers
}

set level 0
set pins $enable_pins
while {[llength $pins] > 12} {
    set pins [scan_enable_level $block $port_buffer scan_enable_${level} $pins [expr {$level ? 12 : 24}]]
    incr level
}
foreach pin $pins {
    $pin connect $scan_enable
}
utl::info FLW 948 "scan enable tree of $level levels, [llength $pins] buffers on the port"

# Supplies of the new cells
global_connect

# Every scan pin is now driven
set open 0
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdfxtp_* [[$inst getMaster] getName]]} {
        foreach pin {SCD SCE} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                incr open
            }
        }
    }
}
if {$open} {
    utl::error FLW 946 "$open scan pins are still open after stitching"
}
utl::info FLW 947 "$chains chains, lengths [join $lengths {, }]"
