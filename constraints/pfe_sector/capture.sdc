# pfe_sector scan capture mode at 100 MHz
set sector_period 10000

# Test mode opens every clock gate through its test enable.
set_case_analysis 1 [get_ports test_mode]
# Capture takes D at every scan flop, so the functional paths run at the test clock.
set_case_analysis 0 [get_ports scan_en]

source constraints/pfe_sector/sector.sdc
source constraints/pfe_sector/scan.sdc
