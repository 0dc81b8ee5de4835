# kilifi_pfe scan chain ports, read once the chains are stitched
if {![info exists top_input_budget]} {
    set top_input_budget 380
    set top_output_budget 420
}
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival clk]
set_input_delay {*}$scan_outside -max $top_input_budget [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max $top_output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0 [get_ports {scan_out[*]}]
