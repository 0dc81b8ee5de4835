name,figure,value
kilifi_pfe,bench_grid_out_cycles,18060
kilifi_pfe,bench_idle_end_ns,27980.5
kilifi_pfe,bench_idle_start_ns,25160.5
kilifi_pfe,bench_load_end_ns,24972.5
kilifi_pfe,bench_load_start_ns,292.81
kilifi_pfe,bench_rate_sector_0,1013
kilifi_pfe,bench_rate_sector_1,1009
kilifi_pfe,bench_rate_sector_2,1009
kilifi_pfe,bench_rate_sector_3,1013
kilifi_pfe,cell_area_um2,6751.06
kilifi_pfe,core_area_um2,119649
kilifi_pfe,die_area_um2,121163
kilifi_pfe,excepted_endpoints,0
kilifi_pfe,exceptions,7
kilifi_pfe,hold_slack_ns,0.005399
kilifi_pfe,period_ns,0.94
kilifi_pfe,power_mw,354.419
kilifi_pfe,setup_slack_ns,0.030486
kilifi_pfe,synth_cells,41685
kilifi_pfe,timed_endpoints,52101
kilifi_pfe,wire_length_um,317691
kilifi_pfe_eco,bench_grid_out_cycles,18060
kilifi_pfe_eco,bench_idle_end_ns,27980.5
kilifi_pfe_eco,bench_idle_start_ns,25160.5
kilifi_pfe_eco,bench_load_end_ns,24972.5
kilifi_pfe_eco,bench_load_start_ns,292.81
kilifi_pfe_eco,bench_rate_sector_0,1013
kilifi_pfe_eco,bench_rate_sector_1,1009
kilifi_pfe_eco,bench_rate_sector_2,1009
kilifi_pfe_eco,bench_rate_sector_3,1013
kilifi_pfe_eco,cell_area_um2,6751.06
kilifi_pfe_eco,core_area_um2,119649
kilifi_pfe_eco,die_area_um2,121163
kilifi_pfe_eco,excepted_endpoints,0
kilifi_pfe_eco,exceptions,7
kilifi_pfe_eco,hold_slack_ns,0.004181
kilifi_pfe_eco,period_ns,0.94
kilifi_pfe_eco,power_mw,355.122
kilifi_pfe_eco,setup_slack_ns,0.030486
kilifi_pfe_eco,synth_cells,41685
kilifi_pfe_eco,timed_endpoints,52101
kilifi_pfe_eco,wire_length_um,317691
pfe_sector,bench_encode_cycles,16446
pfe_sector,bench_point_cycles,8
pfe_sector,bench_scatter_interval_cycles,2
pfe_sector,cell_area_um2,4678.63
pfe_sector,core_area_um2,24971.2
pfe_sector,die_area_um2,25663.4
pfe_sector,excepted_endpoints,0
pfe_sector,exceptions,6
pfe_sector,hold_slack_ns,0.010002
pfe_sector,period_ns,0.94
pfe_sector,power_mw,86.1797
pfe_sector,setup_slack_ns,0.012049
pfe_sector,synth_cells,32592
pfe_sector,timed_endpoints,32130
pfe_sector,wire_length_um,181208
pfe_sector_eco,bench_encode_cycles,15271
pfe_sector_eco,bench_point_cycles,8
pfe_sector_eco,bench_scatter_interval_cycles,2
pfe_sector_eco,cell_area_um2,4785.01
pfe_sector_eco,core_area_um2,24971.2
pfe_sector_eco,die_area_um2,25663.4
pfe_sector_eco,excepted_endpoints,0
pfe_sector_eco,exceptions,6
pfe_sector_eco,hold_slack_ns,0.010027
pfe_sector_eco,period_ns,0.94
pfe_sector_eco,power_mw,86.3552
pfe_sector_eco,setup_slack_ns,0.006521
pfe_sector_eco,synth_cells,33645
pfe_sector_eco,timed_endpoints,32898
pfe_sector_eco,wire_length_um,200088
