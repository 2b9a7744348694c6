name,figure,value
eag,bench_sustained_stall_pct,3.07
eag,cell_area_um2,5253.51
eag,core_area_um2,28252.5
eag,die_area_um2,29002.4
eag,excepted_endpoints,682
eag,exceptions,17
eag,hold_slack_ns,0.008709
eag,max_delays_ns,11.111
eag,period_ns,1.111
eag,power_mw,36.6464
eag,setup_slack_ns,0.044329
eag,synth_cells,26254
eag,timed_endpoints,52481
eag,wire_length_um,310099
eag-1g,bench_sustained_stall_pct,3.07
eag-1g,cell_area_um2,5255.29
eag-1g,core_area_um2,28252.5
eag-1g,die_area_um2,29002.4
eag-1g,excepted_endpoints,880
eag-1g,exceptions,17
eag-1g,hold_slack_ns,0.009447
eag-1g,max_delays_ns,11
eag-1g,period_ns,1
eag-1g,power_mw,40.1201
eag-1g,setup_slack_ns,0.032287
eag-1g,synth_cells,26914
eag-1g,timed_endpoints,52937
eag-1g,wire_length_um,298898
eag-area,bench_sustained_stall_pct,3.07
eag-area,cell_area_um2,5163.52
eag-area,core_area_um2,22457.1
eag-area,die_area_target_um2,23145.6
eag-area,die_area_um2,23145.6
eag-area,excepted_endpoints,878
eag-area,exceptions,17
eag-area,hold_slack_ns,0.009463
eag-area,logic_power_area_mw,18.0302
eag-area,logic_power_mw,18.0302
eag-area,max_delays_ns,11.111
eag-area,period_ns,1.111
eag-area,power_mw,35.2379
eag-area,setup_slack_ns,0.0442
eag-area,synth_cells,26594
eag-area,timed_endpoints,52931
eag-area,wire_length_um,346271
eag-eco1,bench_sustained_stall_pct,3.07
eag-eco1,cell_area_um2,5318.84
eag-eco1,core_area_um2,28252.5
eag-eco1,die_area_um2,29002.4
eag-eco1,excepted_endpoints,876
eag-eco1,exceptions,17
eag-eco1,hold_slack_ns,0.008811
eag-eco1,max_delays_ns,11.111
eag-eco1,period_ns,1.111
eag-eco1,power_mw,36.7172
eag-eco1,setup_slack_ns,0.038423
eag-eco1,synth_cells,26889
eag-eco1,timed_endpoints,52919
eag-eco1,wire_length_um,314287
eag-eco2,bench_sustained_stall_pct,3.07
eag-eco2,cell_area_um2,5166.69
eag-eco2,core_area_um2,28252.5
eag-eco2,die_area_um2,29002.4
eag-eco2,excepted_endpoints,876
eag-eco2,exceptions,17
eag-eco2,hold_slack_ns,0.011458
eag-eco2,logic_power_eco2_mw,18.0815
eag-eco2,logic_power_mw,18.0815
eag-eco2,max_delays_ns,11.111
eag-eco2,period_ns,1.111
eag-eco2,power_mw,35.3323
eag-eco2,setup_slack_ns,0.043987
eag-eco2,synth_cells,26588
eag-eco2,timed_endpoints,52919
eag-eco2,wire_length_um,310162
eag-eco3,bench_sustained_stall_pct,3.07
eag-eco3,cell_area_um2,5166.69
eag-eco3,core_area_um2,28252.5
eag-eco3,die_area_um2,29002.4
eag-eco3,excepted_endpoints,876
eag-eco3,exceptions,17
eag-eco3,hold_slack_ns,0.011519
eag-eco3,logic_power_eco3_mw,18.0825
eag-eco3,logic_power_mw,18.0825
eag-eco3,max_delays_ns,11.111
eag-eco3,period_ns,1.111
eag-eco3,power_mw,35.3333
eag-eco3,setup_slack_ns,0.043981
eag-eco3,synth_cells,27486
eag-eco3,timed_endpoints,52919
eag-eco3,wire_length_um,310392
eag-full,bench_sustained_stall_pct,3.07
eag-full,cell_area_um2,5180.49
eag-full,core_area_um2,28252.5
eag-full,die_area_um2,29002.4
eag-full,excepted_endpoints,878
eag-full,exceptions,17
eag-full,hold_slack_ns,0.011177
eag-full,logic_power_full_mw,17.824
eag-full,logic_power_mw,17.824
eag-full,max_delays_ns,11.111
eag-full,period_ns,1.111
eag-full,power_mw,35.0947
eag-full,setup_slack_ns,0.044762
eag-full,synth_cells,26796
eag-full,timed_endpoints,52931
eag-full,wire_length_um,312658
eag-lp,bench_sustained_stall_pct,3.07
eag-lp,cell_area_um2,5148.21
eag-lp,core_area_um2,28252.5
eag-lp,die_area_um2,29002.4
eag-lp,excepted_endpoints,876
eag-lp,exceptions,17
eag-lp,hold_slack_ns,0.011455
eag-lp,logic_power_mw,18.0813
eag-lp,max_delays_ns,11.111
eag-lp,period_ns,1.111
eag-lp,power_mw,35.3321
eag-lp,setup_slack_ns,0.043987
eag-lp,synth_cells,26889
eag-lp,timed_endpoints,52919
eag-lp,wire_length_um,310015
eag-metal,bench_sustained_stall_pct,3.07
eag-metal,cell_area_um2,5166.69
eag-metal,core_area_um2,28252.5
eag-metal,die_area_um2,29002.4
eag-metal,excepted_endpoints,876
eag-metal,exceptions,17
eag-metal,hold_slack_ns,0.011458
eag-metal,logic_power_mw,18.0815
eag-metal,max_delays_ns,11.111
eag-metal,period_ns,1.111
eag-metal,power_mw,35.3323
eag-metal,setup_slack_ns,0.043987
eag-metal,synth_cells,26770
eag-metal,timed_endpoints,52919
eag-metal,wire_length_um,310162
eag-w256,bench_sustained_stall_pct,3.07
eag-w256,cell_area_um2,5182.94
eag-w256,core_area_um2,28252.5
eag-w256,die_area_um2,29002.4
eag-w256,excepted_endpoints,870
eag-w256,exceptions,17
eag-w256,hold_slack_ns,0.011591
eag-w256,logic_power_w256_mw,18.331
eag-w256,max_delays_ns,11.111
eag-w256,period_ns,1.111
eag-w256,power_mw,35.5362
eag-w256,setup_slack_ns,0.045369
eag-w256,synth_cells,26416
eag-w256,timed_endpoints,52451
eag-w256,wire_length_um,370454
