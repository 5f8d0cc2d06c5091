run,level,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,date
top_place_fences,fld_top,place,5307bf8-dirty,-4.051,-57.683,,,,127587,2026-12-22
top_place_released,fld_top,place,5307bf8-dirty,0.067,0.000,,,,127171,2026-12-22
top_place_slew,fld_top,place,5307bf8-dirty,0.085,0.000,,,,168115,2026-12-22
top_cts_two_corners,fld_top,cts,5307bf8-dirty,-2.214,-254.757,-2.200,,,,2026-12-22
top_place_channels,fld_top,place,5307bf8-dirty,0.063,0.000,,,,172896,2026-12-22
top_cts_trunk,fld_top,cts,5307bf8-dirty,0.013,0.000,0.058,,,184232,2026-12-22
top_groute_gaps_cleared,fld_top,route,5307bf8-dirty,,,,1347,,,2026-12-22
sector_cts_stock_tree,fld_sector,cts,5307bf8-dirty,0.005,0.000,0.047,,,422309,2026-12-22
sector_cts_register_tree,fld_sector,cts,5307bf8-dirty,0.045,0.000,0.038,,,436213,2026-12-22
sector_route_first,fld_sector,route,5307bf8-dirty,-0.185,-2.495,-0.144,0,0,436675,2026-12-22
sector_cts_setup_margin,fld_sector,cts,5307bf8-dirty,-0.412,-1.330,0.044,,,438642,2026-12-22
sector_cts_rebuffer_removal,fld_sector,cts,5307bf8-dirty,-1.415,-27.500,,,,,2026-12-22
sector_cts_final,fld_sector,cts,5307bf8-dirty,0.019,0.000,0.044,,,437028,2026-12-22
top_groute_channels,fld_top,route,5307bf8-dirty,,,,0,,184232,2026-12-22
top_droute_stopped,fld_top,route,5307bf8-dirty,,,,0,1,184232,2026-12-22
sector_route_final,fld_sector,route,5307bf8-dirty,-0.904,-18.700,0.025,0,0,438831,2026-12-22
sector_eco_margin_0p10,fld_sector,eco,24b91e2-dirty,-0.038,-0.093,0.018,,0,439040,2026-12-22
sector_eco_margin_0p25,fld_sector,eco,24b91e2-dirty,0.061,0.000,0.018,,0,439493,2026-12-22
sector_eco_signoff,fld_sector,signoff,71c1d25,0.061,0.000,0.018,0,0,439493,2026-12-22
top_route_first,fld_top,finish,fa1a048,-0.384,-2.682,0.217,0,0,,2026-12-22
sector_clean_signoff,fld_sector,signoff,0d58349,0.061,0.000,0.018,0,0,439493,2026-12-22
top_signoff_first,fld_top,signoff,fa1a048,-0.904,-21.95,-2.304,0,,186220,2026-12-22
top_tree_shift_balance,fld_top,cts,4a9fa6a,0.029,0.000,0.189,,,,2026-12-22
sector_clean_signoff_second,fld_sector,signoff,785a2ac,0.061,0.000,0.018,0,0,439493,2026-12-22
top_route_second,fld_top,finish,785a2ac,-0.281,-2.291,0.337,0,0,,2026-12-22
top_signoff_route,fld_top,signoff,785a2ac,-0.780,-19.07,-0.043,0,,186490,2026-12-22
top_signoff_eco_first,fld_top,signoff,785a2ac,-0.167,-0.492,0.011,0,,189240,2026-12-22
top_eco_325b177_slow,fld_top,eco,325b177,-1.094,,0.334,,,,2026-12-23
top_eco_ae93f8e_slow,fld_top,eco,ae93f8e,-2.833,-5.705,0.334,,,,2026-12-23
top_signoff_eco_ae93f8e,fld_top,signoff,ae93f8e,-2.8325,-5.704,0.001321,0,0,189220,2026-12-23
sector_signoff_ae93f8e,fld_sector,signoff,ae93f8e,0.060803,,0.01815,0,0,439490,2026-12-23
top_eco_103c4d7_slow,fld_top,eco,103c4d7,-5.490,-358.534,0.333,,15,,2026-12-23
sector_signoff_103c4d7,fld_sector,signoff,103c4d7,0.060803,,0.01815,0,0,439490,2026-12-23
top_signoff_eco_103c4d7,fld_top,signoff,103c4d7,-5.49013,-371.5,0.023055,0,13,190830,2026-12-23
top_eco_7c1bf83_slow,fld_top,eco,7c1bf83,-0.141,-0.259,,,15,,2026-12-23
top_signoff_eco_7c1bf83,fld_top,signoff,7c1bf83,-0.14474,-0.2749,0.012958,0,15,,2026-12-23
sector_signoff_7c1bf83,fld_sector,signoff,7c1bf83,0.060803,,0.01815,0,0,439490,2026-12-23
top_groute_306916a,fld_top,route,306916a,0.091,0.000,,0,,,2026-12-23
top_route_306916a,fld_top,finish,306916a,0.386,0.000,,0,0,,2026-12-23
top_signoff_306916a,fld_top,signoff,306916a,0.220688,0.000,0.065732,0,3,191938,2026-12-23
sector_signoff_306916a,fld_sector,signoff,306916a,0.060105,,0.018149,0,0,439504,2026-12-23
top_route_01a72a0,fld_top,finish,01a72a0,0.506,0.000,,0,,,2026-12-23
top_route_d281994,fld_top,finish,d281994,0.588,0.000,,0,,,2026-12-23
sector_signoff_56e974b,fld_sector,signoff,56e974b,0.02814,,0.013955,0,0,442064,2026-12-23
top_route_56e974b,fld_top,finish,56e974b,0.488,0.000,,0,0,,2026-12-23
top_signoff_ae13c2b,fld_top,signoff,ddb889f,0.254512,0.000,0.019096,0,0,198029,2026-12-23
sector_signoff_a33c8df,fld_sector,signoff,a33c8df,0.02814,,0.013955,0,0,442064,2026-12-24
top_signoff_a33c8df,fld_top,signoff,a33c8df,0.404462,0.000,0.018952,0,0,198062,2026-12-24
sector_signoff_b143e0f,fld_sector,signoff,b143e0f,0.02814,,0.013955,0,0,442064,2026-12-24
top_signoff_b143e0f,fld_top,signoff,b143e0f,0.404462,0.000,0.018952,0,0,198062,2026-12-24
base_608c97c_sector,fld_sector,eco,608c97c,0.02814,0.000,0.013955,0,0,,2026-12-24
trial_43dd54c_sector,fld_sector,eco,43dd54c,-0.551,-44.055,0.003,0,0,766985,2026-12-24
trial_ad2a94b_top,fld_top,cts,ad2a94b,0.091,0.000,0.127,,,,2026-12-24
fld_sector_2_0,fld_sector,eco,5acf194,-0.087,-0.091,0.036,0,0,,2026-12-25
fld_top_2_0,fld_top,finish,5acf194,-0.155,-0.381,-0.262,0,0,,2026-12-25
trial_sector_buf2_all,fld_sector,eco,2199dd6-trial,-0.020,-0.020,0.128,0,,,2026-12-25
trial_sector_buf2_interior,fld_sector,eco,7089883-trial,-0.077,-0.142,0.034,0,,,2026-12-25
trial_sector_buf4_interior,fld_sector,eco,7089883-trial,0.065,0.000,0.028,0,,,2026-12-25
trial_top_eco_sizing,fld_top,eco,2199dd6-trial,-0.076,-0.131,0.039,0,,,2026-12-25
trial_top_pad_head,fld_top,finish,ec82fc8-trial,0.264,0.000,0.163,,,,2026-12-25
fld_sector_2127b00,fld_sector,signoff,2127b00,0.078,0.000,0.036,0,0,412956,2026-12-25
fld_top_2127b00,fld_top,signoff,2127b00,0.358,0.000,-0.132,0,0,196721,2026-12-25
trial_top_offsets_antenna,fld_top,eco,d1a97b2-trial,-0.156,-0.362,0.004,0,0,,2026-12-25
trial_top_sink_delay,fld_top,global_route_stopped_GRT-0232,d1a97b2-trial,,,,,,,2026-12-25
fld_sector_d1a97b2,fld_sector,signoff,d1a97b2,0.078,0.000,0.036,0,0,412956,2026-12-25
fld_top_d1a97b2,fld_top,signoff,d1a97b2,-0.156,-0.362,0.004,0,0,196576,2026-12-25
trial_top_threshold_compare,fld_top,eco,340f0b5-trial,0.367,0.000,-0.025,0,,,2026-12-26
trial_top_eco_margins,fld_top,eco,67e0d8f-trial,0.354,0.000,0.045,0,,,2026-12-26
fld_sector_b447e35,fld_sector,signoff,b447e35,-0.037,-0.037,0.017,0,0,415322,2026-12-26
fld_top_b447e35,fld_top,signoff,b447e35+5d17b31,0.229,0.000,0.042,0,0,199363,2026-12-26
trial_sector_leaf_move,fld_sector,eco,fb42e33-trial,0.082,0.000,0.031,0,,,2026-12-26
trial_sector_leaf_groups,fld_sector,eco,0f45b14-trial,0.021,0.000,0.002,0,,,2026-12-26
fld_sector_aa13a83,fld_sector,signoff,aa13a83,0.021,0.000,0.002,0,0,416835,2026-12-26
top_groute_aa13a83,fld_top,global_route,aa13a83,-0.876,-8.400,,0,,,2026-12-26
top_groute_probe_resistance_aware,fld_top,global_route,aa13a83-probe,0.030,0.000,,0,,,2026-12-26
trial_top_1210d82,fld_top,eco,1210d82-trial,0.245,0.000,0.035,0,,,2026-12-26
fld_sector_1210d82,fld_sector,signoff,1210d82,0.021,0.000,0.002,0,0,416835,2026-12-26
fld_top_1210d82,fld_top,signoff,1210d82,0.104,0.000,0.040,0,0,193326,2026-12-26
trial_top_tree,fld_top,signoff,b9ec851-trial,0.133,0.000,0.056,0,0,192043,2026-12-26
trial_top_tree_rule_stock_router,fld_top,global_route,b9ec851-trial,0.011,0.000,,0,,,2026-12-26
fld_sector_b9ec851,fld_sector,signoff,b9ec851,0.021,0.000,0.002,0,0,416835,2026-12-26
fld_top_b9ec851,fld_top,signoff,b9ec851,0.133,0.000,0.056,0,0,192043,2026-12-26
fld_sector_4d5c263,fld_sector,signoff,4d5c263,0.105,0.000,0.009,0,0,416290,2026-12-26
fld_top_4d5c263,fld_top,signoff,4d5c263,0.261,0.000,0.051,0,0,194480,2026-12-26
fld_sector_9cb1650,fld_sector,signoff,9cb1650,0.105,0.000,0.009,0,0,416290,2026-12-26
fld_top_9cb1650,fld_top,signoff,9cb1650,0.217,0.000,0.047,0,0,194734,2026-12-26
fld_top_bb59655_trial,fld_top,signoff,bb59655-trial,0.269,0.000,0.061,0,0,196050,2026-12-27
fld_sector_fbf7016,fld_sector,signoff,fbf7016,0.105,0.000,0.009,0,0,416290,2026-12-27
fld_top_fbf7016,fld_top,signoff,fbf7016,0.065,0.000,0.061,0,0,196167,2026-12-27
