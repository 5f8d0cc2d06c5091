name,figure,value
fld_sector,bench_drc_latency_dclk4,7
fld_sector,bench_sample_interval_dclk,48
fld_sector,cell_area_um2,439493
fld_sector,core_area_um2,1.51033e+06
fld_sector,die_area_um2,1.5667e+06
fld_sector,excepted_endpoints,0
fld_sector,exceptions,4
fld_sector,hold_slack_ns,0.01815
fld_sector,period_ns,8.477
fld_sector,power_mw,14.1809
fld_sector,setup_slack_ns,0.060803
fld_sector,synth_cells,23056
fld_sector,timed_endpoints,19294
fld_sector,wire_length_um,1.14115e+06
fld_top,bench_drc_latency_dclk4,7
fld_top,bench_sample_interval_dclk,48
fld_top,cell_area_um2,190568
fld_top,core_area_um2,7.80774e+06
fld_top,die_area_um2,7.97603e+06
fld_top,excepted_endpoints,196
fld_top,exceptions,12
fld_top,hold_slack_ns,0.012958
fld_top,max_delays_ns,38.477
fld_top,period_ns,8.477
fld_top,power_mw,63.485
fld_top,setup_slack_ns,-0.144744
fld_top,synth_cells,6553
fld_top,timed_endpoints,5211
fld_top,wire_length_um,2.4452e+06
