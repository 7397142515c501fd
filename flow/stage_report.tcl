# Setup and hold at the end of a stage, for the stage margins
# The caller has estimated the stage's parasitics.

proc stage_report {stage} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set out [open $::env(REPORTS_DIR)/stage_$stage.txt w]
    puts $out "stage $stage"
    puts $out "setup_wns_ns [format %.3f $setup]"
    puts $out "setup_tns_ns [format %.3f $tns]"
    puts $out "hold_wns_ns [format %.3f $hold]"
    close $out
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end \
        > $::env(REPORTS_DIR)/stage_${stage}_paths.rpt
    utl::info FLW 962 "$stage: setup WNS [format %.3f $setup] ns, TNS [format %.3f $tns] ns, hold WNS [format %.3f $hold] ns"

    # Stage margin
    source [file join $::env(AISRX_FLOW) margins.tcl]
    if {![dict exists $::aisrx_setup_margins $stage]} {
        return
    }
    set margin [dict get $::aisrx_setup_margins $stage]
    if {$setup >= $margin} {
        return
    }
    utl::warn FLW 963 "$stage: setup WNS [format %.3f $setup] ns is below the stage margin of $margin ns"
}

# Repair at a stage aims at its margin
proc stage_margin {stage} {
    source [file join $::env(AISRX_FLOW) margins.tcl]
    return [dict get $::aisrx_setup_margins $stage]
}
