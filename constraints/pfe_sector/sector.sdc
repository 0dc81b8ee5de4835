# pfe_sector clock and port budgets, in ps and fF; the flow reads this file alone
if {![info exists sector_period]} {
    set sector_period 940
}

# clock
create_clock -name clk -period $sector_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
source constraints/pfe_sector/derate.sdc

# spine side of every port
set sector_inputs [get_ports {rst_n in_valid in_data[*] out_ready test_mode scan_en}]
set sector_outputs [get_ports {in_ready out_valid out_data[*] idle}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at our registers. The spine gets half the period
# on its side of every crossing, both ways.
source /opt/signoff/sdc.tcl
set sector_outside [at_mean_arrival clk]
set sector_budget [expr {$sector_period / 2.0}]

# Minimum delays cover a spine clock that is up to 40 ps off ours at FF. A spine register launches
# no sooner than 32 ps after its clock (fastest clock-to-output at FF), so with our clock 40 ps late
# the earliest input arrives at 32 - 40 = -8 ps and our own hold repair pads the input paths. On
# outputs the spine register may be the late one, so ours hold their value for 40 ps after our edge.
set_input_delay {*}$sector_outside -max $sector_budget $sector_inputs
set_input_delay {*}$sector_outside -min -8 $sector_inputs
set_output_delay {*}$sector_outside -max $sector_budget $sector_outputs
set_output_delay {*}$sector_outside -min -40 $sector_outputs
