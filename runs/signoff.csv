name,figure,value
eq_tile,cell_area_um2,3190.98
eq_tile,core_area_um2,5412.1
eq_tile,die_area_um2,5738.69
eq_tile,excepted_endpoints,0
eq_tile,exceptions,2
eq_tile,hold_slack_ns,0.00981
eq_tile,period_ns,1
eq_tile,power_mw,11.0467
eq_tile,setup_slack_ns,0.040604
eq_tile,synth_cells,23938
eq_tile,timed_endpoints,6214
eq_tile,wire_length_um,112378
eq_tile_power,cell_area_um2,3004.6
eq_tile_power,core_area_um2,5412.1
eq_tile_power,die_area_um2,5738.69
eq_tile_power,excepted_endpoints,0
eq_tile_power,exceptions,2
eq_tile_power,hold_slack_ns,0.009202
eq_tile_power,period_ns,1
eq_tile_power,power_mw,10.1772
eq_tile_power,setup_slack_ns,0.017527
eq_tile_power,synth_cells,23938
eq_tile_power,timed_endpoints,6214
eq_tile_power,wire_length_um,114561
mothwort_eq,bench_symbols_per_cycle,16
mothwort_eq,bench_training_cycles,35
mothwort_eq,cell_area_um2,7855.56
mothwort_eq,core_area_um2,179640
mothwort_eq,die_area_um2,181587
mothwort_eq,excepted_endpoints,6362
mothwort_eq,exceptions,24
mothwort_eq,hold_slack_ns,0.000532
mothwort_eq,max_delays_ns,11
mothwort_eq,period_ns,1
mothwort_eq,power_mw,207.518
mothwort_eq,setup_slack_ns,0.019593
mothwort_eq,synth_cells,45421
mothwort_eq,timed_endpoints,35232
mothwort_eq,wire_length_um,1.14988e+06
mothwort_eq_drive,bench_symbols_per_cycle,16
mothwort_eq_drive,bench_training_cycles,35
mothwort_eq_drive,cell_area_um2,7838.35
mothwort_eq_drive,core_area_um2,179640
mothwort_eq_drive,die_area_um2,181587
mothwort_eq_drive,excepted_endpoints,6362
mothwort_eq_drive,exceptions,24
mothwort_eq_drive,hold_slack_ns,0.002968
mothwort_eq_drive,max_delays_ns,11
mothwort_eq_drive,period_ns,1
mothwort_eq_drive,power_mw,208.3
mothwort_eq_drive,setup_slack_ns,0.013506
mothwort_eq_drive,synth_cells,45084
mothwort_eq_drive,timed_endpoints,35252
mothwort_eq_drive,wire_length_um,1.15303e+06
