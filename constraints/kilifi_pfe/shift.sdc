# kilifi_pfe scan shift mode at 100 MHz
set top_period 10000
set top_input_budget 4000
set top_output_budget 4000

# Test mode opens every clock gate, the partition taps included, through its test enable.
set_case_analysis 1 [get_ports test_mode]
# Shift takes SI at every scan flop, so the chains are the only register paths.
set_case_analysis 1 [get_ports scan_en]

source constraints/kilifi_pfe/top.sdc
source constraints/kilifi_pfe/scan.sdc
