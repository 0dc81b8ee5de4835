# kilifi_pfe function mode
set top_period 940
set top_input_budget 380
set top_output_budget 420

# Function mode leaves every clock gate to its own enable.
set_case_analysis 0 [get_ports test_mode]
# Function mode takes D at every scan flop.
set_case_analysis 0 [get_ports scan_en]

source constraints/kilifi_pfe/top.sdc
source constraints/kilifi_pfe/scan.sdc
