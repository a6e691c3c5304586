name,figure,value
colobus_spg,bench_burst_cycles,77873
colobus_spg,bench_burst_end_ns,649821
colobus_spg,bench_burst_start_ns,913.464
colobus_spg,bench_idle_end_ns,684822
colobus_spg,cell_area_um2,649258
colobus_spg,core_area_um2,2.28319e+06
colobus_spg,die_area_um2,2.3875e+06
colobus_spg,excepted_endpoints,9364
colobus_spg,exceptions,13
colobus_spg,hold_slack_ns,0.058987
colobus_spg,max_delays_ns,8.333
colobus_spg,period_ns,8.333
colobus_spg,power_mw,78.49
colobus_spg,setup_slack_ns,0.557305
colobus_spg,synth_cells,35293
colobus_spg,timed_endpoints,29209
colobus_spg,wire_length_um,2.3418e+06
colobus_spg_2,bench_burst_cycles,77873
colobus_spg_2,bench_burst_end_ns,649821
colobus_spg_2,bench_burst_start_ns,913.464
colobus_spg_2,bench_idle_end_ns,684822
colobus_spg_2,cell_area_um2,650230
colobus_spg_2,core_area_um2,2.28319e+06
colobus_spg_2,die_area_um2,2.3875e+06
colobus_spg_2,excepted_endpoints,9402
colobus_spg_2,exceptions,13
colobus_spg_2,hold_slack_ns,0.061216
colobus_spg_2,max_delays_ns,8.333
colobus_spg_2,period_ns,8.333
colobus_spg_2,power_mw,73.61
colobus_spg_2,setup_slack_ns,0.518658
colobus_spg_2,standard_cell_power_mw,44.9656
colobus_spg_2,synth_cells,33226
colobus_spg_2,timed_endpoints,29369
colobus_spg_2,wire_length_um,2.38158e+06
colobus_spg_discards,bench_burst_cycles,77873
colobus_spg_discards,bench_burst_end_ns,649821
colobus_spg_discards,bench_burst_start_ns,913.464
colobus_spg_discards,bench_idle_end_ns,684822
colobus_spg_discards,cell_area_um2,667717
colobus_spg_discards,core_area_um2,2.28319e+06
colobus_spg_discards,die_area_um2,2.3875e+06
colobus_spg_discards,excepted_endpoints,9396
colobus_spg_discards,exceptions,13
colobus_spg_discards,hold_slack_ns,0.059217
colobus_spg_discards,max_delays_ns,8.333
colobus_spg_discards,period_ns,8.333
colobus_spg_discards,power_mw,78.5546
colobus_spg_discards,setup_slack_ns,0.582192
colobus_spg_discards,synth_cells,35745
colobus_spg_discards,timed_endpoints,29293
colobus_spg_discards,wire_length_um,2.3799e+06
colobus_spg_sat,bench_burst_cycles,77873
colobus_spg_sat,bench_burst_end_ns,649821
colobus_spg_sat,bench_burst_start_ns,913.464
colobus_spg_sat,bench_idle_end_ns,684822
colobus_spg_sat,cell_area_um2,650776
colobus_spg_sat,core_area_um2,2.28319e+06
colobus_spg_sat,die_area_um2,2.3875e+06
colobus_spg_sat,excepted_endpoints,9396
colobus_spg_sat,exceptions,13
colobus_spg_sat,hold_slack_ns,0.059217
colobus_spg_sat,max_delays_ns,8.333
colobus_spg_sat,period_ns,8.333
colobus_spg_sat,power_mw,78.5271
colobus_spg_sat,setup_slack_ns,0.557304
colobus_spg_sat,synth_cells,35745
colobus_spg_sat,timed_endpoints,29293
colobus_spg_sat,wire_length_um,2.35829e+06
colobus_spg_spare,bench_burst_cycles,77873
colobus_spg_spare,bench_burst_end_ns,649821
colobus_spg_spare,bench_burst_start_ns,913.464
colobus_spg_spare,bench_idle_end_ns,684822
colobus_spg_spare,cell_area_um2,667699
colobus_spg_spare,core_area_um2,2.28319e+06
colobus_spg_spare,die_area_um2,2.3875e+06
colobus_spg_spare,excepted_endpoints,9396
colobus_spg_spare,exceptions,13
colobus_spg_spare,hold_slack_ns,0.059217
colobus_spg_spare,max_delays_ns,8.333
colobus_spg_spare,period_ns,8.333
colobus_spg_spare,power_mw,78.552
colobus_spg_spare,setup_slack_ns,0.576265
colobus_spg_spare,synth_cells,35745
colobus_spg_spare,timed_endpoints,29293
colobus_spg_spare,wire_length_um,2.3793e+06
colobus_spg_trunk,bench_burst_cycles,77873
colobus_spg_trunk,bench_burst_end_ns,649821
colobus_spg_trunk,bench_burst_start_ns,913.464
colobus_spg_trunk,bench_idle_end_ns,684822
colobus_spg_trunk,cell_area_um2,667717
colobus_spg_trunk,core_area_um2,2.28319e+06
colobus_spg_trunk,die_area_um2,2.3875e+06
colobus_spg_trunk,excepted_endpoints,9396
colobus_spg_trunk,exceptions,13
colobus_spg_trunk,hold_slack_ns,0.059217
colobus_spg_trunk,max_delays_ns,8.333
colobus_spg_trunk,period_ns,8.333
colobus_spg_trunk,power_mw,78.5524
colobus_spg_trunk,setup_slack_ns,0.582214
colobus_spg_trunk,synth_cells,35745
colobus_spg_trunk,timed_endpoints,29293
colobus_spg_trunk,wire_length_um,2.37928e+06
