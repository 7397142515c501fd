# Clock nets split, ahead of global routing
# In run 015 the level-4 nets of the clk H-tree carried 0.3 to 0.7 pF each: clknet_4_11_0_clk
# reached 0.88 ns at its 22 loads on the tree stage's estimate (0.92 ns in sign-off), and
# clkbuf_4_3_0_clk stood 440 um from all of its loads. Every net of the last H-tree level of
# clk is cut across its longer side into two halves, each driven by a clkbuf_16 that stands
# at the load nearest the half's median (loads of the H-tree stand in rows). All of them are
# cut, so that every branch gains the same stage: in a trial on run 015's placement that cut
# only the nets over 0.40 ns, and then put repeaters on some of the halves' feeds, the clk
# skew went from 0.66 to 1.32 ns. The net from the clock input buffer to the root (2.1 mm,
# 0.67 ns on that placement) gets a repeater half way, off any macro, when its load lies
# over 1 mm away.
# The cut is made here, at the start of the global-route stage, rather than in the tree stage:
# there, after the tree builder, the timing graph went on reading the cut nets' old slews
# (0.885 ns before and after), and the balance pass that follows saw 698 leaf cells early
# and added 1,354 delay stages. Read into a session of its own, the cut of run 015's tree
# gave clk a mean of 4.51 ns and 0.73 ns of skew at ss (4.30 and 0.66 ns uncut) and a worst
# clock slew of 0.46 ns (0.88 ns uncut). Run 017 also moved each last-level H-tree buffer
# to its loads' median in the tree stage; with the cut that left the worst slew as it was
# and took the skew to 0.81 ns on run 015's tree and 0.96 ns on its own, and its worst
# routed setup path launched 0.81 ns after its capture through the lengthened level-3 and
# level-4 nets, so the move was taken out again. Repair after global routing meets setup
# and hold on the cut tree.
# Before the cut, H-tree buffers that stand across a macro row from their loads move across
# it (move_tree_buffers_across_macros in flow/clock_edit.tcl), unlike run 017's move of every
# last-level buffer: only the buffers whose nets crossed the middle row twice. A last-level
# load still across a macro from its buffer then goes to the nearest buffer of that level
# on its side (move_far_loads). The clock balance that follows (flow/clock_balance.tcl)
# evens out the branch delays that both change.
source [file join [file dirname [info script]] clock_edit.tcl]
set block [ord::get_db_block]
set last_level 0
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_(\d+)_\d+_0_clk$} [$inst getName] -> level]} {
        set last_level [expr {max($last_level, $level)}]
    }
}
if {$last_level == 0} {
    utl::error FLW 953 "no H-tree buffer of clk found to split"
}
set moved [move_tree_buffers_across_macros $last_level]
utl::info FLW 915 "$moved H-tree buffers moved across a macro row to their loads"
set moved_loads [move_far_loads $last_level]
utl::info FLW 917 "$moved_loads loads of the last H-tree level moved to a buffer on their side of the macros"
set split 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp "^clkbuf_${last_level}_\\d+_0_clk\$" $name]} {
        incr split [split_clock_net $inst 1]
    } elseif {[regexp {^clk_input_buffer\d*$} $name]} {
        lassign [$inst getLocation] x0 y0
        set far 0
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] ok x y
                if {abs($x - $x0) + abs($y - $y0) > 1000000} {
                    set far 1
                }
            }
        }
        if {$far} {
            incr split [split_clock_net $inst 0]
        }
    }
}
detailed_placement
check_placement -verbose
utl::info FLW 954 "$split clock nets split (H-tree level $last_level), $::split_buffers clock buffers added"
