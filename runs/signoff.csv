name,figure,value
fld_sector,bench_drc_latency_dclk4,7
fld_sector,bench_sample_interval_dclk,48
fld_sector,cell_area_um2,416290
fld_sector,core_area_um2,1.51033e+06
fld_sector,die_area_um2,1.5667e+06
fld_sector,excepted_endpoints,0
fld_sector,exceptions,4
fld_sector,hold_slack_ns,0.008938
fld_sector,period_ns,8.477
fld_sector,power_mw,5.06785
fld_sector,setup_slack_ns,0.105201
fld_sector,synth_cells,21898
fld_sector,timed_endpoints,19468
fld_sector,wire_length_um,1.10278e+06
fld_top,bench_drc_latency_dclk4,7
fld_top,bench_sample_interval_dclk,48
fld_top,cell_area_um2,196167
fld_top,core_area_um2,8.09871e+06
fld_top,die_area_um2,8.2656e+06
fld_top,excepted_endpoints,196
fld_top,exceptions,12
fld_top,hold_slack_ns,0.061177
fld_top,max_delays_ns,38.477
fld_top,period_ns,8.477
fld_top,power_mw,23.8469
fld_top,setup_slack_ns,0.065183
fld_top,synth_cells,5995
fld_top,timed_endpoints,5385
fld_top,wire_length_um,2.63629e+06
fld_top_drc_max,bench_drc_latency_dclk4,7
fld_top_drc_max,bench_sample_interval_dclk,48
fld_top_drc_max,cell_area_um2,198778
fld_top_drc_max,core_area_um2,8.09871e+06
fld_top_drc_max,die_area_um2,8.2656e+06
fld_top_drc_max,excepted_endpoints,196
fld_top_drc_max,exceptions,12
fld_top_drc_max,hold_slack_ns,0.019638
fld_top_drc_max,max_delays_ns,38.477
fld_top_drc_max,period_ns,8.477
fld_top_drc_max,power_mw,64.0631
fld_top_drc_max,setup_slack_ns,0.168864
fld_top_drc_max,synth_cells,6569
fld_top_drc_max,timed_endpoints,5302
fld_top_drc_max,wire_length_um,2.46962e+06
