# Router markers left after routing: every signal net named in a marker loses its wires and is
# routed again, up to the given number of passes. A marker that stays fails the round.
proc marker_nets {report} {
    set block [ord::get_db_block]
    set nets {}
    set stream [open $report]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $stream]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map [list "\\" ""] $name]]
        }
        if {$net eq "NULL"} {
            error "router marker names net $name, which is not in the database"
        }
        if {![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
    close $stream
    return $nets
}

proc marker_count {report} {
    set stream [open $report]
    set count [regexp -all {violation type:} [read $stream]]
    close $stream
    return $count
}

proc clean_route_markers {start_report report passes} {
    set current $start_report
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set markers [marker_count $current]
        if {$markers == 0} {
            utl::info FLW 790 "No router markers left after pass [expr {$pass - 1}]."
            return
        }
        set nets [marker_nets $current]
        if {[dict size $nets] == 0} {
            utl::error FLW 793 "$markers router markers name no signal net, see $current."
        }
        utl::info FLW 791 "Pass $pass: $markers router markers, [dict size $nets] signal nets routed again."
        global_route -start_incremental
        dict for {name net} $nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc $report -verbose 1
        set current $report
    }
    set markers [marker_count $current]
    if {$markers > 0} {
        utl::error FLW 792 "$markers router markers left after $passes passes, see $current."
    }
    utl::info FLW 790 "No router markers left after pass $passes."
}
