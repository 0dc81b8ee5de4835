# pfe_sector scan chain ports, read once the chains are stitched
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival clk]
set scan_budget [expr {[get_property [get_clocks clk] period] / 2.0}]

# Same budgets and hold allowance as the functional ports.
set_input_delay {*}$scan_outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min -8 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min -40 [get_ports {scan_out[*]}]
