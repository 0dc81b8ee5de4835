# kilifi_pfe scan capture mode at 100 MHz
set top_period 10000
set top_input_budget 4000
set top_output_budget 4000

# Test mode opens every clock gate, the partition taps included, through its test enable.
set_case_analysis 1 [get_ports test_mode]
# Capture takes D at every scan flop, so the functional paths run at the test clock.
set_case_analysis 0 [get_ports scan_en]

source constraints/kilifi_pfe/top.sdc
source constraints/kilifi_pfe/scan.sdc
