name,figure,value
cfp_tile,cell_area_um2,11682
cfp_tile,core_area_um2,18963.1
cfp_tile,die_area_um2,19575
cfp_tile,excepted_endpoints,0
cfp_tile,exceptions,2
cfp_tile,hold_slack_ns,0.007985
cfp_tile,period_ns,0.9375
cfp_tile,power_mw,11.1416
cfp_tile,setup_slack_ns,0.026672
cfp_tile,synth_cells,60144
cfp_tile,timed_endpoints,63508
cfp_tile,wire_length_um,426043
cfp_top,bench_slice_cycles,673
cfp_top,bench_slice_interval_cycles,646
cfp_top,cell_area_um2,7122.11
cfp_top,core_area_um2,361625
cfp_top,die_area_um2,364608
cfp_top,excepted_endpoints,1356
cfp_top,exceptions,42
cfp_top,hold_slack_ns,0.009933
cfp_top,max_delays_ns,18.4375
cfp_top,own_logic_power_mw,10.278
cfp_top,period_ns,0.9375
cfp_top,power_mw,188.544
cfp_top,setup_slack_ns,0.029663
cfp_top,synth_cells,29694
cfp_top,timed_endpoints,38574
cfp_top,wire_length_um,422102
