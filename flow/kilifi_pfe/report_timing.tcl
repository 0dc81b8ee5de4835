# Timing of the placed top at each corner, with placement parasitics and the partition views
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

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
