# Timing of one stage of the top at each corner, against the partition views
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc

# The routed top reads its extracted parasitics once for each corner.
if {$stage eq "6_final"} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
} elseif {[string match 5_* $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# worst and total slack at each corner; the timer keeps seconds
foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
        lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
            [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
    }
    puts [format "corner %-5s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" \
        $corner {*}$figures]
}

# worst setup paths at the slow corner, one a group, and the hold side at the fast one
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# setup endpoints by where they are: the partitions' pins, the ports and the spine registers
set counts [dict create partition 0 port 0 spine 0]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -slack_max 0] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
        dict incr counts port
    } elseif {[string match u_sector_* [get_full_name $pin]]} {
        dict incr counts partition
    } else {
        dict incr counts spine
    }
}
puts "failing setup endpoints at slow: $counts"

# clock tree, once it is built
if {![string match {[123]_*} $stage]} {
    report_clock_skew -setup -digits 1
    report_clock_skew -hold -digits 1
    foreach sector {0 1 2 3} {
        set pin [get_pins u_sector_$sector/clk]
        puts [format "u_sector_%d/clk arrival %.1f ps (slow, late) %.1f ps (fast, early)" $sector \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
}
