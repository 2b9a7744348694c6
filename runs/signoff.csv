name,figure,value
eag,bench_sustained_stall_pct,3.07
eag,cell_area_um2,5253.51
eag,core_area_um2,28252.5
eag,die_area_um2,29002.4
eag,excepted_endpoints,678
eag,exceptions,17
eag,hold_slack_ns,0.008709
eag,max_delays_ns,11.111
eag,period_ns,1.111
eag,power_mw,36.6464
eag,setup_slack_ns,0.044329
eag,synth_cells,26254
eag,timed_endpoints,52481
eag,wire_length_um,310099
