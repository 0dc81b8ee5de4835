# pfe_sector function mode
set sector_period 940

# Function mode leaves every clock gate to its own enable.
set_case_analysis 0 [get_ports test_mode]
# Function mode takes D at every scan flop.
set_case_analysis 0 [get_ports scan_en]

source constraints/pfe_sector/sector.sdc
source constraints/pfe_sector/scan.sdc
