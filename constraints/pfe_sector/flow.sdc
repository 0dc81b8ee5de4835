# pfe_sector constraints for the implementation flow: function mode with test_mode and scan_en free
source constraints/pfe_sector/sector.sdc

# scan_en changes only between shift and capture, which run at the 10 ns test clock, so its
# paths get that many cycles here. Sign-off holds scan_en constant in every mode.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
