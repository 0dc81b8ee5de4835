# clk at 400 ps, far faster than the design closes, so setup must fail
create_clock -name clk -period 400 [get_ports clk]
