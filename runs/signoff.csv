name,figure,value
pfe_sector,bench_encode_cycles,16446
pfe_sector,bench_point_cycles,8
pfe_sector,bench_scatter_interval_cycles,2
pfe_sector,cell_area_um2,4669.96
pfe_sector,core_area_um2,24971.2
pfe_sector,die_area_um2,25663.4
pfe_sector,excepted_endpoints,0
pfe_sector,exceptions,6
pfe_sector,hold_slack_ns,0.005282
pfe_sector,period_ns,0.94
pfe_sector,power_mw,86.1777
pfe_sector,setup_slack_ns,0.024308
pfe_sector,synth_cells,32592
pfe_sector,timed_endpoints,32130
pfe_sector,wire_length_um,181171
