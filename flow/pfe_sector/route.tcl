# pfe_sector repair on global-route parasitics, in place of the flow's own (SKIP_INCREMENTAL_REPAIR)
estimate_parasitics -global_routing
repair_design_helper

repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose

# Hold is repaired here with a small margin only. The tree step's margins leave few endpoints,
# but routed wires moved eight of them past zero at FF (SRAM data inputs and scan_in ports).
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_SLACK_MARGIN) -repair_tns 100 -verbose

# route what repair moved or added
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# The flow wrote its guides ahead of this hook.
write_guides $::env(RESULTS_DIR)/route.guide
