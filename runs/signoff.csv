name,figure,value
cfp_tile,cell_area_um2,11713.8
cfp_tile,core_area_um2,18963.1
cfp_tile,die_area_um2,19575
cfp_tile,excepted_endpoints,0
cfp_tile,exceptions,2
cfp_tile,hold_slack_ns,0.007342
cfp_tile,period_ns,0.9375
cfp_tile,power_mw,17.6092
cfp_tile,setup_slack_ns,0.022486
cfp_tile,synth_cells,59778
cfp_tile,timed_endpoints,63436
cfp_tile,wire_length_um,412155
