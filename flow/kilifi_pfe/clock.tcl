# kilifi_pfe timing repair on the built tree (POST_CTS_TCL)

# Port budgets count from the mean arrival on the built tree, so the SDC is read again first.
# The tree builder takes each partition's insertion delay from the clk pin of its view.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
source $::env(SCAN_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
