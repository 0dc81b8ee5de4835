# pfe_sector ECO round on the routed database: delay buffers at listed hold endpoints and a
# reroute of listed nets, written as 6_1_fill.odb of the eco variant for the flow's final steps
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc
set block [ord::get_db_block]

# Only the new cells may move, so the rest are locked around legalization.
set start_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend start_cells $inst
    }
}

remove_fillers
global_route -start_incremental

# one delay buffer in front of each hold endpoint
set dirty_nets {}
set index 0
foreach pin_name $::env(ECO_HOLD_PINS) {
    set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
    set net [get_nets -of_objects $pin]
    lappend dirty_nets [get_full_name $net]
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin \
        -buffer_name eco_hold_$index -net_name eco_hold_${index}_net
    lappend dirty_nets [get_full_name [get_nets -of_objects $pin]]
    incr index
}
utl::info FLW 780 "Inserted $index hold buffers."

foreach inst $start_cells {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $start_cells {
    $inst setPlacementStatus PLACED
}
global_connect

# Nets that the sign-off checker faulted are rerouted from scratch along with the new ones.
foreach net_name [concat $dirty_nets $::env(ECO_REROUTE_NETS)] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        utl::error FLW 781 "No net $net_name in the routed database."
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
if {![design_is_routed]} {
    utl::error FLW 782 "Nets are left unrouted after the ECO."
}

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
