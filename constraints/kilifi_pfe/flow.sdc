# kilifi_pfe constraints for the implementation flow: function mode with test_mode and scan_en free
source constraints/kilifi_pfe/top.sdc

# scan_en changes only between shift and capture, which run at the 10 ns test clock, so its
# paths get that many cycles here. Sign-off holds scan_en constant in every mode.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]

# test_mode is set before a test starts and held through it, so its paths into the clock gates'
# test enables get the 10 ns test clock too. Sign-off holds it constant in every mode.
set_multicycle_path -setup 10 -from [get_ports test_mode]
set_multicycle_path -hold 9 -from [get_ports test_mode]
