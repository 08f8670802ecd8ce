name,figure,value
bb_band,bench_bus_occupancy_pct,47
bb_band,bench_full_end_ns,656672
bb_band,bench_full_start_ns,604678
bb_band,bench_idle_end_ns,1.00152e+06
bb_band,bench_idle_start_ns,976518
bb_band,bench_passes_per_frame,173
bb_band,bench_turnaround_cycles,8
bb_band,cell_area_um2,455188
bb_band,core_area_um2,1.37598e+06
bb_band,die_area_um2,1.41445e+06
bb_band,excepted_endpoints,149
bb_band,exceptions,14
bb_band,hold_slack_ns,0.028763
bb_band,max_delays_ns,21.175
bb_band,period_ns,8.503
bb_band,power_mw,37.1672
bb_band,setup_slack_ns,1.15225
bb_band,synth_cells,24458
bb_band,timed_endpoints,15242
bb_band,wire_length_um,1.2251e+06
scafell_bb,bench_bus_occupancy_pct,47
scafell_bb,bench_full_end_ns,656672
scafell_bb,bench_full_start_ns,604678
scafell_bb,bench_idle_end_ns,1.00152e+06
scafell_bb,bench_idle_start_ns,976518
scafell_bb,bench_passes_per_frame,173
scafell_bb,bench_turnaround_cycles,8
scafell_bb,cell_area_um2,454063
scafell_bb,core_area_um2,9.25872e+06
scafell_bb,die_area_um2,9.36579e+06
scafell_bb,excepted_endpoints,1498
scafell_bb,exceptions,22
scafell_bb,hold_slack_ns,0.052409
scafell_bb,max_delays_ns,52.94
scafell_bb,period_ns,8.503
scafell_bb,power_mw,175.351
scafell_bb,setup_slack_ns,0.74396
scafell_bb,synth_cells,18037
scafell_bb,timed_endpoints,20534
scafell_bb,wire_length_um,3.86855e+06
scafell_bb_eco,bench_bus_occupancy_pct,47
scafell_bb_eco,bench_full_end_ns,656672
scafell_bb_eco,bench_full_start_ns,604678
scafell_bb_eco,bench_idle_end_ns,1.0014e+06
scafell_bb_eco,bench_idle_start_ns,976398
scafell_bb_eco,bench_passes_per_frame,173
scafell_bb_eco,bench_turnaround_cycles,8
scafell_bb_eco,cell_area_added_um2,5040.4
scafell_bb_eco,cell_area_um2,451261
scafell_bb_eco,core_area_um2,9.25872e+06
scafell_bb_eco,die_area_um2,9.36579e+06
scafell_bb_eco,excepted_endpoints,1502
scafell_bb_eco,exceptions,22
scafell_bb_eco,hold_slack_ns,0.047607
scafell_bb_eco,max_delays_ns,52.94
scafell_bb_eco,period_ns,8.503
scafell_bb_eco,power_mw,173.641
scafell_bb_eco,setup_slack_ns,0.815996
scafell_bb_eco,synth_cells,17549
scafell_bb_eco,timed_endpoints,20289
scafell_bb_eco,wire_length_um,3.96409e+06
scafell_bb_metal,bench_bus_occupancy_pct,47
scafell_bb_metal,bench_full_end_ns,656672
scafell_bb_metal,bench_full_start_ns,604678
scafell_bb_metal,bench_idle_end_ns,1.00152e+06
scafell_bb_metal,bench_idle_start_ns,976518
scafell_bb_metal,bench_passes_per_frame,173
scafell_bb_metal,bench_turnaround_cycles,8
scafell_bb_metal,cell_area_um2,456449
scafell_bb_metal,core_area_um2,9.25872e+06
scafell_bb_metal,die_area_um2,9.36579e+06
scafell_bb_metal,excepted_endpoints,1502
scafell_bb_metal,exceptions,22
scafell_bb_metal,hold_slack_ns,0.076622
scafell_bb_metal,max_delays_ns,52.94
scafell_bb_metal,period_ns,8.503
scafell_bb_metal,power_mw,175.742
scafell_bb_metal,setup_slack_ns,0.957682
scafell_bb_metal,synth_cells,17673
scafell_bb_metal,timed_endpoints,20409
scafell_bb_metal,wire_length_um,3.92669e+06
