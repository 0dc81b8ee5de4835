# Clean-up of the router markers that a repair round's routing ended with, in a session of its own
# on the round's database (6_1_fill.odb of the repair variant). It reads the marker report that
# the round's last routing wrote; with no marker it leaves the database as it is.
#
# It runs apart from the round because the round's own session could not clear them. On release
# run 02 the top's first round ended with 129 markers, and three passes of the clean-up in that
# session, at 8 threads, ended each with the same 129 (432, 137, then 129 in every iteration).
# The same clean-up on the same database loaded afresh cleared them in one pass, at 4, 8 and
# 10 threads (303, 8, 0). What the round's session keeps that a fresh one does not is not known.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] route_clean.tcl]
set round_report $::env(REPORTS_DIR)/repair_route_drc.rpt
if {![file exists $round_report]} {
    utl::error FLW 794 "The round's marker report $round_report is missing."
}
if {[marker_count $round_report] == 0} {
    utl::info FLW 790 "No router markers after the round's routing; the database stays as it is."
} else {
    load_design 6_1_fill.odb 6_1_fill.sdc
    remove_fillers
    clean_route_markers $round_report $::env(REPORTS_DIR)/repair_clean_drc.rpt 3
    filler_placement $::env(FILL_CELLS)
    global_connect
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
