# Taps
# Rows are cut back by the keep-out around every macro first. A tap left inside a hard
# keep-out fails the legality check of detailed placement (DPL-0004).
source $::env(AISRX_FLOORPLAN)

# No rows in the south channel
# The channel holds no cells, and rows there would need taps that sign-off counts (run 013's
# rows without taps failed its tapped rows). A row that reaches into a channel box keeps only
# its parts outside the box, since a tap that touches the blockage fails legalization.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set cut 0
foreach box $::aisrx_channel_blockages {
    lassign [lmap value $box {expr {round($value * $unit)}}] x0 y0 x1 y1
    foreach row [$block getRows] {
        set frame [$row getBBox]
        set inside [expr {min([$frame yMax], $y1) - max([$frame yMin], $y0)}]
        if {$inside <= 0 || $x1 <= [$frame xMin] || $x0 >= [$frame xMax]} {
            continue
        }
        set site [$row getSite]
        set step [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        set direction [$row getDirection]
        lassign [$row getOrigin] row_x row_y
        set row_end [$frame xMax]
        odb::dbRow_destroy $row
        incr cut

        set left [expr {($x0 - $row_x) / $step}]
        if {$left > 0} {
            odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient $direction $left $step
        }
        set start [expr {$row_x + (($x1 - $row_x + $step - 1) / $step) * $step}]
        set right [expr {($row_end - $start) / $step}]
        if {$right > 0} {
            odb::dbRow_create $block ${name}_east $site $start $row_y $orient $direction $right $step
        }
    }
}
utl::info FLW 914 "$cut rows cut back to the south channel's edges"

tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::aisrx_keepout -halo_width_y $::aisrx_keepout

# Read-data buffers in the bands under the banks
# Each output of a bank's south side that has loads gets a buf_8 in the band of rows just
# under the bank's keep-out, as near its pin as the taps and the other buffers allow, and
# takes over all its loads. The buffers stand fixed and untouched by repair, so that each pin
# drives only the 8 um or so of wire down to its buffer (the SRAM view allows 27.56 fF).
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set width [$master getWidth]
set buffers 0
foreach band $::aisrx_buffer_bands {
    lassign [lmap value [lrange $band 0 3] {expr {round($value * $unit)}}] x0 y0 x1 y1
    set macro ""
    foreach inst [$block getInsts] {
        set frame [$inst getBBox]
        if {[[$inst getMaster] isBlock] && [$frame xMin] <= $x0 && [$frame xMax] >= $x1
            && [$frame yMin] >= $y1 && [$frame yMin] - $y1 <= 2 * $::aisrx_keepout * $unit} {
            set macro $inst
        }
    }
    if {$macro eq ""} {
        utl::error FLW 922 "no bank stands over the buffer band of [lindex $band 4]"
    }
    # The band's rows and the spans that the taps take in each
    set rows {}
    foreach row [$block getRows] {
        set frame [$row getBBox]
        if {[$frame yMin] >= $y0 && [$frame yMax] <= $y1 && [$frame xMax] > $x0 && [$frame xMin] < $x1} {
            lappend rows $row
        }
    }
    if {[llength $rows] == 0} {
        utl::error FLW 922 "the buffer band of [lindex $band 4] has no rows"
    }
    set taken [dict create]
    foreach row $rows {
        dict set taken $row {}
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set frame [$inst getBBox]
        foreach row $rows {
            set rframe [$row getBBox]
            if {[$frame yMin] < [$rframe yMax] && [$frame yMax] > [$rframe yMin]} {
                dict lappend taken $row [list [$frame xMin] [$frame xMax]]
            }
        }
    }
    set macro_y [[$macro getBBox] yMin]
    foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {![$pin isOutputSignal] || $net eq "NULL" || [[$pin getBBox] yMin] > $macro_y} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] == 0 || [llength [$net getBTerms]]} {
            continue
        }
        # The nearest free place, on the site grid, in any of the band's rows
        set pin_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
        set spot ""
        for {set step 0} {$spot eq "" && $step < 400} {incr step} {
            foreach row $rows {
                set rframe [$row getBBox]
                set site [$row getSpacing]
                lassign [$row getOrigin] row_x row_y
                set offset [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
                set x [expr {$row_x + round(($pin_x - $width / 2 - $row_x) / double($site)) * $site + $offset}]
                if {$x < max($x0, [$rframe xMin]) || $x + $width > min($x1, [$rframe xMax])} {
                    continue
                }
                set free 1
                foreach span [dict get $taken $row] {
                    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set spot [list $row $x $row_y]
                    break
                }
            }
        }
        if {$spot eq ""} {
            utl::error FLW 923 "no place in the buffer band for [$macro getName]/[[$pin getMTerm] getName]"
        }
        lassign $spot row x y
        dict lappend taken $row [list $x [expr {$x + $width}]]
        set buffer [odb::dbInst_create $block $master band_buf_$buffers]
        $buffer setOrient [$row getOrient]
        $buffer setLocation $x $y
        $buffer setPlacementStatus FIRM
        set out [odb::dbNet_create $block band_net_$buffers]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $out
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        $buffer setDoNotTouch 1
        incr buffers
    }
}
utl::info FLW 924 "$buffers read-data buffers placed in [llength $::aisrx_buffer_bands] bands under the banks"
