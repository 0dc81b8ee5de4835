# Takes the registers of one clock leaf off the clock network: flat timing must name them unclocked
set_disable_timing [get_cells clkbuf_leaf_13_clk_regs]
