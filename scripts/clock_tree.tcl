# Clock tree insertion delay and skew at the register clock pins, by clock and corner
# Latencies are the sign-off helper's (midway between early and late, active edge). SRAM
# clock pins are listed against the same mean.

proc clock_tree_report {file} {
    set out [open $file w]
    puts $out [format "%-6s %-6s %6s %8s %8s %8s %8s" clock corner sinks min_ns mean_ns max_ns skew_ns]
    set found 0
    foreach clock [sta::all_clocks] {
        lassign [::clock_arrival::measure [sta::get_name $clock]] name pins means
        if {![dict size $means]} {
            close $out
            error "clock_tree_report: $name has no propagated latency"
        }
        foreach corner [dict keys $means] {
            set times {}
            dict for {pin corners} $pins {
                if {[dict exists $corners $corner]} {
                    lappend times [dict get $corners $corner]
                }
            }
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            puts $out [format "%-6s %-6s %6d %8.3f %8.3f %8.3f %8.3f" $name $corner [llength $times] \
                [sta::time_sta_ui $low] [sta::time_sta_ui [dict get $means $corner]] \
                [sta::time_sta_ui $high] [sta::time_sta_ui [expr {$high - $low}]]]
            incr found
        }

        # SRAM clock pins against the register mean
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            foreach pin_name {clk0 clk1} {
                set pin [sta::find_pin "[$inst getName]/$pin_name"]
                if {$pin eq "NULL" || $pin eq ""} {
                    continue
                }
                set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
                if {![dict exists $arrivals $name]} {
                    continue
                }
                dict for {corner time} [dict get $arrivals $name] {
                    puts $out [format "%-6s %-6s %-40s %8.3f ns, %+.3f ns from the mean" $name $corner \
                        "[$inst getName]/$pin_name" [sta::time_sta_ui $time] \
                        [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]]
                }
            }
        }
    }
    close $out
    if {!$found} {
        error "clock_tree_report: no clock reached a register"
    }
    utl::info FLW 961 "clock tree report in $file"
}
