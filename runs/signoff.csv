name,figure,value
pfe_sector,bench_encode_cycles,16446
pfe_sector,bench_point_cycles,8
pfe_sector,bench_scatter_interval_cycles,2
pfe_sector,cell_area_um2,4631.05
pfe_sector,core_area_um2,25001.4
pfe_sector,die_area_um2,25694.2
pfe_sector,excepted_endpoints,0
pfe_sector,exceptions,6
pfe_sector,hold_slack_ns,-0.01183
pfe_sector,period_ns,0.94
pfe_sector,power_mw,86.3513
pfe_sector,setup_slack_ns,0.012813
pfe_sector,synth_cells,32540
pfe_sector,timed_endpoints,32232
pfe_sector,wire_length_um,178014
