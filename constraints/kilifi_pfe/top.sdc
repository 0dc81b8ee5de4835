# kilifi_pfe clock and port budgets, in ps and fF
if {![info exists top_period]} {
    set top_period 940
    set top_input_budget 380
    set top_output_budget 420
}

# clock
create_clock -name clk -period $top_period [get_ports clk]
set clock_setup_uncertainty 30
set clock_hold_uncertainty 10
set_clock_uncertainty -setup $clock_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $clock_hold_uncertainty [get_clocks clk]

# Hold across the partition boundary. Either side's clock may be 40 ps off the other's at FF, as
# the partition constraints also assume, so the checks at the partition pins and at the spine
# registers that capture partition outputs carry 40 ps more hold uncertainty. An uncertainty set
# on a pin takes the place of the clock's for both checks there, so these pins are given the
# clock's setup uncertainty as well.
set boundary_hold_uncertainty [expr {$clock_hold_uncertainty + 40}]
set boundary_receivers [get_cells -quiet {u_egress_*.capture_* u_station_*.partition_ready* u_tap_*.idle_copy*}]
set boundary_clock_pins [get_pins u_sector_*/clk]
if {[llength $boundary_receivers]} {
    lappend boundary_clock_pins {*}[get_pins -of_objects $boundary_receivers -filter "is_register_clock"]
}
set_clock_uncertainty -setup $clock_setup_uncertainty $boundary_clock_pins
set_clock_uncertainty -hold $boundary_hold_uncertainty $boundary_clock_pins

# On-chip variation. The partition views have a corner each and time only the port registers,
# since no SRAM path reaches a partition pin, so the common derate covers them too.
source constraints/kilifi_pfe/derate.sdc

# SoC side of every port
set top_inputs [get_ports {rst_n dsp_valid dsp_data[*] npu_ready test_mode scan_en}]
set top_outputs [get_ports {dsp_ready npu_valid npu_data[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at our registers.
source /opt/signoff/sdc.tcl
set top_outside [at_mean_arrival clk]
set_input_delay {*}$top_outside -max $top_input_budget $top_inputs
set_input_delay {*}$top_outside -min 0 $top_inputs
set_output_delay {*}$top_outside -max $top_output_budget $top_outputs
set_output_delay {*}$top_outside -min 0 $top_outputs

# feature sign bits of every partition
set feature_sign_bits {}
for {set feature 0} {$feature < 16} {incr feature} {
    lappend feature_sign_bits "u_sector_*/out_data\[[expr {8 * $feature + 7}]\]"
}
# Features lie in 0 to 127, so each partition ties bit 7 of every feature byte low and its view
# gives those pins no arc. The constant stands in for the missing arc at the spine's registers.
set_case_analysis 0 [get_pins $feature_sign_bits]
