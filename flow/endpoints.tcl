# Setup slack by endpoint, slow corner, for the slack correlation between stages

proc write_worst_endpoints {file count} {
    set out [open $file w]
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count $count \
                          -endpoint_path_count 1 -sort_by_slack] {
        set pin [get_property $path_end endpoint]
        puts $out "[get_full_name $pin] [format %.4f [sta::time_sta_ui [get_property $path_end slack]]]"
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
        puts $out "$name [format %.4f [sta::time_sta_ui [get_property [lindex $paths 0] slack]]]"
    }
    close $in
    close $out
}
