# pfe_sector scan shift mode at 100 MHz
set sector_period 10000

# Test mode opens every clock gate through its test enable.
set_case_analysis 1 [get_ports test_mode]
# Shift takes SI at every scan flop, so the chains are the only register paths.
set_case_analysis 1 [get_ports scan_en]

source constraints/pfe_sector/sector.sdc
source constraints/pfe_sector/scan.sdc
