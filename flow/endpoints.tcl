# Setup slack by endpoint, slow corner, for the slack correlation between stages

# Path slack is in ns already. Each path group gives its own worst, so the list is cut to
# the worst count over all groups.
proc write_worst_endpoints {file count} {
    set found {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count $count \
                          -endpoint_path_count 1 -sort_by_slack] {
        lappend found [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
    }
    set out [open $file w]
    foreach entry [lrange [lsort -real -index 1 $found] 0 [expr {$count - 1}]] {
        puts $out "[lindex $entry 0] [format %.4f [lindex $entry 1]]"
    }
    close $out
}

proc write_endpoint_slacks {names_file file} {
    set in [open $names_file]
    set out [open $file w]
    while {[gets $in line] >= 0} {
        set name [lindex $line 0]
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            puts $out "$name missing"
            continue
        }
        set paths [find_timing_paths -path_delay max -corner slow -to $pin -endpoint_path_count 1]
        if {![llength $paths]} {
            puts $out "$name unconstrained"
            continue
        }
        puts $out "$name [format %.4f [get_property [lindex $paths 0] slack]]"
    }
    close $in
    close $out
}
