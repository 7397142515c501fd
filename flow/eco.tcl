# ECO on the routed block, in up to three rounds, each with repair, legalization, incremental
# routing and extraction
#
# AISRX_ECO_ROUND=design repairs slew, capacitance and fanout on 5_2_drt.odb and writes
# 5_2_eco_design.odb; AISRX_ECO_ROUND=timing repairs setup and hold on that and writes
# 5_2_eco_timing.odb; AISRX_ECO_ROUND=close repeats the timing repair on that where setup or
# hold is still negative on the extraction, and writes 5_2_route.odb. The timing repair needs extracted parasitics on every net it reads. A net that
# the design repair splits keeps its old extracted network under its old name, now behind the
# last new buffer: on run 019 a clkbuf_1 repeater in the decoder then drove the whole 162 fF
# of the old wire, setup read -6.840 ns where it had read -0.137 ns before the repair, and
# sizing chased that to -0.581 ns. Routed and extracted again between the two repairs, the
# timing repair reads the route as it is.
source $::env(SCRIPTS_DIR)/load.tcl
if {![env_var_exists_and_non_empty AISRX_ECO_ROUND]
    || $::env(AISRX_ECO_ROUND) ni {design timing close}} {
    utl::error FLW 903 "ECO: AISRX_ECO_ROUND must be design, timing or close"
}
set round $::env(AISRX_ECO_ROUND)
set inputs [dict create design 5_2_drt.odb timing 5_2_eco_design.odb close 5_2_eco_timing.odb]
set outputs [dict create design 5_2_eco_design.odb timing 5_2_eco_timing.odb close 5_2_route.odb]
load_design [dict get $inputs $round] 5_1_grt.sdc
set block [ord::get_db_block]
source [file join $::env(AISRX_SCRIPTS) router_wires.tcl]
source [file join $::env(AISRX_FLOW) eco_netlist.tcl]

foreach var {AISRX_RCX_DIR AISRX_SDC AISRX_FLOW} {
    if {![env_var_exists_and_non_empty $var]} {
        utl::error FLW 970 "ECO: $var is not set"
    }
}
if {![grt::have_routes]} {
    utl::error FLW 971 "ECO: [dict get $inputs $round] holds no global route"
}
if {![design_is_routed]} {
    utl::error FLW 971 "ECO: [dict get $inputs $round] has unrouted nets"
}

proc count_markers {file log_name} {
    if {![file exists $file]} {
        # The router may leave no report when it ends clean: its log's last count then stands.
        set log [file join $::env(LOG_DIR) $log_name]
        set count ""
        if {[file exists $log]} {
            set in [open $log]
            while {[gets $in line] >= 0} {
                regexp {Number of violations = ([0-9]+)} $line -> count
            }
            close $in
        }
        if {$count eq ""} {
            utl::error FLW 972 "ECO: DRC report $file is missing and $log gives no count"
        }
        utl::info FLW 985 "ECO: $file is missing; the route log's last count is $count"
        return $count
    }
    set count 0
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $in
    return $count
}

proc report_eco_timing {label} {
    set out [open $::env(REPORTS_DIR)/5_2_eco_${::round}_$label.rpt w]
    set found {}
    foreach corner $::env(CORNERS) {
        set scene [sta::find_scene $corner]
        foreach {check min_max} {setup max hold min} {
            set wns [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
            set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
            dict set found $corner $check $wns
            set line [format "%s %s WNS %.3f ns TNS %.3f ns" $corner $check $wns $tns]
            puts $out $line
            utl::info FLW 973 "ECO $label: $line"
        }
    }
    puts $out ""
    close $out
    foreach corner $::env(CORNERS) {
        report_checks -path_delay max -corner $corner -group_path_count 5 -format end \
            >> $::env(REPORTS_DIR)/5_2_eco_${::round}_$label.rpt
        report_checks -path_delay min -corner $corner -group_path_count 5 -format end \
            >> $::env(REPORTS_DIR)/5_2_eco_${::round}_$label.rpt
    }
    return $found
}

# Drivers of data nets over the slew limit in a report of report_check_types, among the nets
# given (a dict keyed by name), taken to size 4, or to 8 from size 4 and up; clock cells and
# cells already at 8 or more are left alone.
# Returns the number of cells swapped.
proc upsize_slow_drivers {report nets} {
    set done {}
    set section ""
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {[string match "max slew*" $line]} {
            set section slew
            continue
        } elseif {[regexp {^max (capacitance|fanout)} $line]} {
            set section other
            continue
        }
        if {$section ne "slew" || ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] != 1 || ![dict exists $nets [[sta::sta_to_db_net $net] getName]]} {
            continue
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} {
            continue
        }
        set cell [get_cells -of_objects $drivers]
        set cell_name [get_full_name $cell]
        if {$cell_name in $done} {
            continue
        }
        set master [get_property $cell ref_name]
        if {[string match sky130_fd_sc_hd__clk* $master] || [string match sky130_fd_sc_hd__*lclkp* $master]
            || ![regexp {^(sky130_fd_sc_hd__\w+?)_(\d+)$} $master -> base size]} {
            continue
        }
        set target [expr {$size < 4 ? 4 : ($size < 8 ? 8 : 0)}]
        if {!$target || [llength [get_lib_cells -quiet */${base}_$target]] == 0
            || "${base}_$target" in $::env(DONT_USE_CELLS)} {
            continue
        }
        replace_cell $cell [lindex [get_lib_cells */${base}_$target] 0]
        utl::info FLW 919 "ECO: $cell_name $master -> ${base}_$target for $name"
        lappend done $cell_name
    }
    close $in
    return [llength $done]
}

# The nets with a pin in the slew or capacitance section of a report of report_check_types
# -violators, as a dict keyed by net name. A violator under no section, a line that names no
# pin, or a pin on no net stops the ECO. A section without violators is left out of the
# report (run 025 had no pin over its capacitance limit).
proc violating_nets {report} {
    set found [dict create]
    set section none
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} {
            continue
        }
        if {![string match "*(VIOLATED)*" $line] || $section eq "fanout"} {
            continue
        }
        if {$section eq "none"} {
            utl::error FLW 906 "ECO: a violator in $report stands under no section: $line"
        }
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            utl::error FLW 906 "ECO: unparsed line in $report: $line"
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1} {
            set net [get_nets -quiet -of_objects $pin]
        } else {
            set port [get_ports -quiet $name]
            if {[llength $port] != 1} {
                utl::error FLW 906 "ECO: $name in $report is no pin or port"
            }
            set net [get_nets -quiet $name]
        }
        if {[llength $net] != 1} {
            utl::error FLW 906 "ECO: $name in $report is on no net"
        }
        dict set found [[sta::sta_to_db_net $net] getName] 1
    }
    close $in
    return $found
}

proc worst_of {timing check} {
    set worst 1e9
    dict for {corner checks} $timing {
        set worst [expr {min($worst, [dict get $checks $check])}]
    }
    return $worst
}

# Routing checks before the round
# The router's own report holds the violations it left, which the ECO must not add to: the
# stage's router for the design round, the design round's for the timing round, the timing
# round's for the closing round.
if {$round eq "design"} {
    set drc_before [count_markers $::env(REPORTS_DIR)/5_route_drc.rpt 5_2_route.log]
} else {
    set previous [dict get {timing design close timing} $round]
    set drc_before [count_markers $::env(REPORTS_DIR)/5_2_eco_${previous}_drc.rpt 5_2_eco_${previous}.log]
}
set antennas_before [check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_${round}_antennas_before.log]

# Cells and nets as routed, to find what the ECO changes
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set signatures [net_signatures $block]

# Global-route capacity as in the global route stage
# The adjustments are read from that stage's script, so that the incremental route sees the
# same capacity as the route it extends. The rest of that script must not run here.
set in [open [file join $::env(AISRX_FLOW) global_route.tcl]]
foreach line [split [read $in] \n] {
    if {[string match "set_global_routing_layer_adjustment *" $line]} {
        log_cmd {*}$line
    }
}
close $in
# The incremental route follows every edit from here on.
grt::set_allow_congestion 1
log_cmd global_route -start_incremental -allow_congestion

# Constant nets (design round)
# The SDC holds test_mode by case analysis, which the timing graph reads as a constant too:
# it is taken off for the search, so that only the tie cells' constants count, and comes
# back with the SDC below.
if {$round eq "design"} {
    unset_case_analysis [all_inputs]
    lassign [split_constant_nets $block eco_tie] ties removed_constant split
    utl::info FLW 987 "ECO: $split constant nets split, $ties tie cells added, $removed_constant cells left without a load removed"
}

# Extraction and timing before
# The netlist is read after the constant nets were split, which changes no timing path.
# Each corner is extracted with the kit's rules for it: the slow corner with the maximum
# rules, the fast one with the minimum rules, and the cuts with the fitted via resistances,
# since the technology LEF gives them none. Run 015's ECO extracted both corners with the
# platform's pattern rules and read the decoder's worst setup at +0.122 ns where sign-off
# read -0.221 ns.
# The project SDC is sourced again as in the routed report of the finishing stage, so that the
# port budgets refer to the extracted tree; the SPEF is read again after it for set_load.
# Extraction reorders the wires into paths that the router misreads, so the routed wires are
# kept aside and put back after it.
set in [open [file join $::env(AISRX_FLOW) rc_fitted.tcl]]
foreach line [split [read $in] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kohm]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohm * 1000.0}]
    }
}
close $in
define_process_corner -ext_model_index 0 X
proc extract_corners {block label} {
    set rules [dict create slow max fast min]
    set spefs [dict create]
    foreach corner $::env(CORNERS) {
        set spef $::env(OBJECTS_DIR)/5_2_eco_${::round}_${label}_$corner.spef
        keep_wires $block
        log_cmd extract_parasitics -ext_model_file \
            [file join $::env(AISRX_RCX_DIR) rules.openrcx.sky130A.[dict get $rules $corner].calibre]
        write_spef $spef
        utl::info FLW 983 "ECO: [restore_wires $block] routed wires put back after extraction"
        dict set spefs $corner $spef
    }
    return $spefs
}
proc read_corners {spefs} {
    dict for {corner spef} $spefs {
        read_spef -corner $corner $spef
    }
}
set spefs_before [extract_corners $block before]
set ::clock_tree_built 1
source $::env(AISRX_SDC)
read_corners $spefs_before
set timing_before [report_eco_timing before]
set slew_before [sta::max_slew_violation_count]
set cap_before [sta::max_capacitance_violation_count]
utl::info FLW 986 "ECO: $slew_before pins over their slew limit before, $cap_before over their capacitance limit"

# The ECO's starting timing is the design round's before: the timing round's verdict compares
# with it too, so that the two rounds together make nothing worse.
set start_file $::env(REPORTS_DIR)/5_2_eco_start.txt
if {$round eq "design"} {
    set out [open $start_file w]
    foreach check {setup hold} {
        puts $out "$check [worst_of $timing_before $check]"
    }
    close $out
}
set timing_start [dict create]
set in [open $start_file]
while {[gets $in line] >= 0} {
    if {![regexp {^(setup|hold) (\S+)$} $line -> check wns] || ![string is double -strict $wns]} {
        utl::error FLW 904 "ECO: unreadable line in $start_file: $line"
    }
    dict set timing_start $check $wns
}
close $in
foreach check {setup hold} {
    if {![dict exists $timing_start $check]} {
        utl::error FLW 904 "ECO: $start_file gives no $check figure"
    }
}

# Closing round: only where the timing round left a negative slack
# The timing round repairs to a margin of 0.05 ns, but its own reroute moves the slack of the
# paths it sized and can leave an endpoint just below zero. The closing round repeats that
# repair on the timing round's extraction. With setup and hold both met it changes nothing
# and writes the timing round's database under the stage's name.
if {$round eq "close"
    && [worst_of $timing_before setup] >= 0 && [worst_of $timing_before hold] >= 0} {
    utl::info FLW 908 "ECO: setup and hold are met after the timing round, so the closing round changes nothing"
    write_db $::env(RESULTS_DIR)/[dict get $outputs $round]
    exit
}

# Repair set-up
set_dont_use $::env(DONT_USE_CELLS)
source [file join $::env(AISRX_FLOW) padding.tcl]
est::set_parasitics_src detailed_routing

if {$round eq "design"} {
    # Clock nets are not edited here
    # Run 017's ECO gave each clock net over 0.45 ns a clkbuf_16 for its far loads: 9 nets, among
    # them clknet_3_6_0_clk, whose far half then ran a stage later. The decoder's best_metric
    # paths launch through that branch, and routed setup went from -0.512 to -1.098 ns and hold
    # from +0.012 to -0.156 ns. The tree's nets are cut before global routing
    # (flow/clock_split.tcl); here the clock nets over the limit are only counted.
    # Each clock pin over the limit is listed in 5_2_eco_design_clock_slew.rpt.
    set slow_clock_nets 0
    set out [open $::env(REPORTS_DIR)/5_2_eco_design_clock_slew.rpt w]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
            continue
        }
        set over 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set slew [get_property [sta_pin_of $iterm] slew_max]
            if {$slew > 0.5} {
                puts $out [format "%s %s/%s %.3f" [$net getName] [[$iterm getInst] getName] \
                    [[$iterm getMTerm] getName] $slew]
                set over 1
            }
        }
        incr slow_clock_nets $over
    }
    close $out
    utl::info FLW 988 "ECO: $slow_clock_nets clock nets over 0.5 ns of slew before repair, left as they are"

    # Macro outputs
    set macro_buffers [buffer_macro_outputs $block]
    utl::info FLW 995 "ECO: $macro_buffers macro outputs buffered at the pin"

    # Slew, capacitance and fanout, judged on the global route
    # The tree stage's repair judged these on estimates; the routed nets through the south
    # channel and across the lanes came out longer (run 015: 63 scratch-bank read data pins over
    # 27.56 fF), and run 019's route had 307 pins over the slew limit, most of them on long
    # nets with many antenna diodes.
    # The repair reads the global route's estimate without the stage's per-net correction. The
    # stage's own repair ran on the corrected estimate, ahead of its antenna diodes (36 on one
    # net) and with test_mode held constant; on run 019's final global route the uncorrected
    # estimate read 1.97 ns on the net that sign-off read at 2.10 ns, and 0.45 and 0.49 ns on
    # the two nets that it read lowest against sign-off's 0.56 and 0.57 ns, hence a slew
    # margin of 15%. With margins of 30% and 25% the repair resized 6,607 cells and added
    # 1,043, and detailed routing started over at 47,000 violations (run 020's second design
    # round, stopped). Run 020's first design round repaired on the extracted route instead: a
    # net that it split kept its old extracted network behind the last new buffer, and the
    # repair sized its repeaters for wires of no length, so that after routing a clkbuf_1 in
    # the decoder drove 162 fF, setup went from -0.137 to -7.629 ns and the pins over their
    # capacitance limit from 62 to 106.
    # The global route is first brought up to date with the constant nets and macro buffers.
    # The SDC's case analysis on test_mode is off for the repair, which skips a net that the
    # timing graph holds constant (run 015: the test_mode net at 1.3 ns in sign-off), and is set
    # again after it as the SDC sets it.
    # Its buffers are buf_6 and up: a clkbuf_1 repeater of run 020's first design round had
    # too little gate for the met1 wire that the router gave it (see the antenna repair
    # below), and the buffers up to size 4 have at most 0.2475 um2 of gate. The hold
    # buffers are delay cells with the buffer's function, and with the small buffers out of
    # reach the repair took them instead: run 020's sixth design round (on run 019's route)
    # added 31 dlygate4sd1_1 repeaters and resized 3 buf_1 to it, and one of them, on a lane
    # scratch bank's read data, kept its antenna violation through three antenna rounds.
    # They are kept from the repair too.
    # Only the nets with a pin over a limit on the extraction are repaired
    # The global route's estimate reads many nets over the slew limit that the extraction
    # reads under it. On run 023 the repair, free on every net, resized 146 cells and added
    # 248 buffers; in lane 1's radix-4 unit it took buf_1 repeaters to buf_6, which the
    # legalizer moved 26 to 34 um in the full rows there, and their rerouted nets detoured:
    # an xor2_2 then drove 57 fF at 1.06 ns, and setup went from -0.469 to -1.871 ns. Every
    # other signal net is held do-not-touch for the repair, and the nets that the tree or the
    # floorplan hold so already stay held after it.
    # The nets that the macro buffers above made are repaired too, and test_mode is free
    # here, as for the repair below.
    unset_case_analysis [get_ports test_mode]
    report_check_types -max_slew -max_capacitance -violators \
        > $::env(REPORTS_DIR)/5_2_eco_design_rules_before.rpt
    set_case_analysis 0 [get_ports test_mode]
    set repair_nets [violating_nets $::env(REPORTS_DIR)/5_2_eco_design_rules_before.rpt]
    foreach net [$block getNets] {
        if {![dict exists $signatures [$net getName]]} {
            dict set repair_nets [$net getName] 1
        }
    }
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]
            || [dict exists $repair_nets [$net getName]]} {
            continue
        }
        $net setDoNotTouch 1
        lappend held $net
    }
    utl::info FLW 907 "ECO: [dict size $repair_nets] nets over a limit on the extraction repaired, [llength $held] held"
    log_cmd global_route -end_incremental -allow_congestion
    est::set_parasitics_src global_routing
    source [file join $::env(AISRX_FLOW) rc_grt.tcl]
    log_cmd estimate_parasitics -global_routing
    unset_case_analysis [get_ports test_mode]
    set small_buffers {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4
        sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
        sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1}
    set_dont_use $small_buffers
    log_cmd repair_design -slew_margin 15 -cap_margin 10 -verbose
    unset_dont_use $small_buffers
    set_case_analysis 0 [get_ports test_mode]
    set slew_repaired [sta::max_slew_violation_count]
    report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_2_eco_design_rules.rpt
    utl::info FLW 989 "ECO: $slew_repaired pins over their slew limit on the global route's estimate after the design repair"

    # Drivers of the data nets still over the slew limit
    # The repair left four data pins over the limit on run 020's estimate, among them two SRAM
    # csb1 pins 400 um from the inv_1 that drives each (1.16 ns). A driver below size 4 is taken
    # to size 4, one below 8 to 8; clock drivers are left as they are.
    set upsized [upsize_slow_drivers $::env(REPORTS_DIR)/5_2_eco_design_rules.rpt $repair_nets]
    foreach net $held {
        $net setDoNotTouch 0
    }
    set slew_repaired [sta::max_slew_violation_count]
    report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_2_eco_design_rules_sized.rpt
    utl::info FLW 918 "ECO: $upsized drivers of slow data nets upsized; $slew_repaired pins over their slew limit on the estimate"
    est::set_parasitics_src detailed_routing
    log_cmd global_route -start_incremental -allow_congestion
} else {
    # Setup repair, sizing first (timing and closing rounds)
    # The kit's extraction read run 019's route at -0.137 ns, where sign-off read -0.136 ns. The
    # margin of 0.05 ns covers spread between endpoints and the router's moves around resized
    # cells. Sizing changes no net, so every net keeps its extracted parasitics. Buffering splits
    # nets as the design repair does and is tried only where sizing leaves a miss.
    set setup_margin 0.05
    log_cmd repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -verbose
    set setup_after_sizing [sta::time_sta_ui [sta::worst_slack_cmd max]]
    utl::info FLW 974 [format "ECO: setup WNS %.3f ns after sizing" $setup_after_sizing]
    if {$setup_after_sizing < 0} {
        log_cmd repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffer_removal -verbose
    }

    # Hold repair
    # The tree stage's hold margin of 0.05 ns covers an endpoint that sign-off reads that much
    # worse than the flow.
    log_cmd repair_timing -hold -hold_margin 0.05 -verbose
}

# Changed cells
set resized 0
set added 0
set firm {}
set out [open $::env(REPORTS_DIR)/5_2_eco_${round}_cells.rpt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
        puts $out "added $name $master"
        incr added
        continue
    }
    if {[dict get $masters $name] ne $master} {
        puts $out "resized $name [dict get $masters $name] $master"
        incr resized
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend firm $inst
    }
}
close $out
set removed [expr {[dict size $masters] + $added - [llength [$block getInsts]]}]
utl::info FLW 975 "ECO: $resized cells resized, $added added, $removed removed"

if {$resized + $added + $removed == 0} {
    foreach inst $firm {
        $inst setPlacementStatus PLACED
    }
    utl::info FLW 976 "ECO: no cell changed, so the routed database is written as it is"
    write_db $::env(RESULTS_DIR)/[dict get $outputs $round]
    exit
}

# Legalization of the changed cells
# Every other cell is held in place. The nets whose pins or cells changed lose their wires,
# so that the router lays them again. repair_design places wire buffers on the Steiner tree,
# which can cross a macro, so a cell may move as far as in the global route stage (700 um
# across, 450 um up or down).
log_cmd detailed_placement -max_displacement {700 450}
foreach inst $firm {
    $inst setPlacementStatus PLACED
}
log_cmd check_placement -verbose
utl::info FLW 992 "ECO: [unroute_touched_nets $block $signatures] nets touched by the ECO unrouted"
log_cmd global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_${round}.rpt

# Nets the router cannot read back
# Every wire is read as the router will read it, and a net it would misread loses its wire, so
# that the router lays it again with the nets the ECO changed. Left in place, a wire read as a
# diagonal stops the route with DRT-1010, and one read on the wrong layer shorts other nets.
# With the wires put back after extraction, run 010 had none (114,130 nets in the extracted
# order).
set unrouted [misread_nets $block]
set out [open $::env(REPORTS_DIR)/5_2_eco_${round}_unrouted.rpt w]
foreach net $unrouted {
    puts $out [$net getName]
    odb::dbWire_destroy [$net getWire]
}
close $out
utl::info FLW 982 "ECO: [llength $unrouted] nets unrouted that the router would misread"

# Incremental detailed routing
# The router keeps every net that still has its wires through its first three rounds and routes
# only the nets the ECO changed. Later rounds rip up old wires around any marker, including the
# violations the route already had (run 008 took six minutes a round on them), so on a route
# with violations the ECO stops after round 2 and fails below if it added any. On a clean route
# every marker left is the ECO's own, so it runs the stage's full count of rounds on them (run
# 010's ECO, stopped after round 2, left 114 new violations).
if {$drc_before == 0 && [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    set end_iter $::env(DETAILED_ROUTE_END_ITERATION)
} else {
    set end_iter 2
}
utl::info FLW 984 "ECO: detailed routing to round $end_iter ($drc_before violations before)"
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
set drc_report $::env(REPORTS_DIR)/5_2_eco_${round}_drc.rpt
log_cmd detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_eco_${round}.log \
    -droute_end_iter $end_iter -verbose 1 {*}$route_args

# Markers the rounds left
# The nets at each marker and around it lose their wires and the router lays them again, at
# most twice. The first ECO of run 016 ended its 29 rounds with 2 markers, 5 for its last
# twelve rounds, all within 20 um of one spot by lane 1's scratch bank.
set cleanups 0
while {[drt::detailed_route_num_drvs] > $drc_before && $cleanups < 2} {
    set nets [marker_nets $drc_report $block]
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::info FLW 996 "ECO: [drt::detailed_route_num_drvs] markers left; [llength $nets] nets at them unrouted"
    log_cmd detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_eco_${round}.log \
        -droute_end_iter $end_iter -verbose 1 {*}$route_args
    incr cleanups
}

# Antenna repair of the rerouted nets, as after the stage's own route: diodes, then the
# router again, at most three times.
# Run 020 tried swapping the buffers and inverters on violating pins for larger ones first,
# with the swapped cells legalized inside an incremental global route and their nets
# unrouted: in its third and fourth design rounds the router then stopped with DRT-0206 (pins
# left unconnected, the same net in both), so the loop is the plain one again. The pin that
# its first design round could not repair was a clkbuf_1 repeater's input; the design repair
# now uses buffers of size 6 and up.
# The repair reroutes the nets it gives diodes with a global route of its own, which marks
# their guides congested when it runs without -allow_congestion on a grid with overflow, and
# the router then refuses every guide it reads (DRT-0352): run 020's fifth design round
# stopped so after 187 diodes. The flag lets the router take them, as in the stage's own
# repair (flow/global_route.tcl).
set antenna_rounds 0
while {[check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_${round}_antennas_round$antenna_rounds.log] > $antennas_before
       && $antenna_rounds < 3} {
    repair_antennas -allow_congestion
    log_cmd detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_eco_${round}.log \
        -droute_end_iter $end_iter -verbose 1 {*}$route_args
    incr antenna_rounds
}

# Routing checks after the ECO
if {![design_is_routed]} {
    utl::error FLW 977 "ECO: the design has unrouted nets"
}
set drc_after [drt::detailed_route_num_drvs]
set antennas_after [check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_${round}_antennas.log]
utl::info FLW 978 "ECO: DRC violations $drc_before before, $drc_after after; antenna violations $antennas_before before, $antennas_after after"

# Extraction and timing after
set spefs_after [extract_corners $block after]
read_corners $spefs_after
set timing_after [report_eco_timing after]
set slew_after [sta::max_slew_violation_count]
set cap_after [sta::max_capacitance_violation_count]
utl::info FLW 993 "ECO: $slew_after pins over their slew limit after ($slew_before before), $cap_after over their capacitance limit"

# Verdict
# Neither round may add routing or antenna violations. The design round must leave fewer pins
# over their slew and capacitance limits than it found; its timing is reported, and the
# timing round repairs what it cost. The timing round must leave setup and hold no worse than
# it found them, nor than the design round found them at the ECO's start.
# A failed round leaves its database beside the stage's output for a look.
set failures {}
if {$drc_after > $drc_before} {
    lappend failures "routing added [expr {$drc_after - $drc_before}] DRC violations"
}
if {$antennas_after > $antennas_before} {
    lappend failures "routing added [expr {$antennas_after - $antennas_before}] antenna violations"
}
foreach check {setup hold} {
    set before [worst_of $timing_before $check]
    set after [worst_of $timing_after $check]
    set start [dict get $timing_start $check]
    utl::info FLW 905 [format "ECO %s round: %s WNS %.3f ns before the round, %.3f after, %.3f at the ECO's start" \
        $round $check $before $after $start]
    if {$round ne "design"} {
        if {$after < $before} {
            lappend failures [format "%s WNS went from %.3f to %.3f ns in the round" $check $before $after]
        }
        if {$after < $start} {
            lappend failures [format "%s WNS went from %.3f at the ECO's start to %.3f ns" $check $start $after]
        }
    }
    if {$after < 0} {
        utl::warn FLW 980 [format "ECO: %s WNS is still %.3f ns" $check $after]
    }
}
if {$round eq "design"} {
    if {$slew_after > $slew_before} {
        lappend failures "pins over their slew limit went from $slew_before to $slew_after"
    }
    if {$cap_after > $cap_before} {
        lappend failures "pins over their capacitance limit went from $cap_before to $cap_after"
    }
}
if {[llength $failures]} {
    write_db $::env(RESULTS_DIR)/5_2_eco_${round}-failed.odb
    utl::error FLW 979 "ECO $round round: [join $failures {, }]"
}
write_db $::env(RESULTS_DIR)/[dict get $outputs $round]
