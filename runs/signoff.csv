name,figure,value
jimenor_rce,bench_sweep_cycles,960
jimenor_rce,cell_area_um2,1.19825e+06
jimenor_rce,core_area_um2,4.57027e+06
jimenor_rce,die_area_um2,4.80283e+06
jimenor_rce,excepted_endpoints,4138
jimenor_rce,exceptions,18
jimenor_rce,hold_slack_ns,0.123648
jimenor_rce,max_delays_ns,8
jimenor_rce,period_ns,8
jimenor_rce,power_mw,167.625
jimenor_rce,setup_slack_ns,0.173389
jimenor_rce,synth_cells,69543
jimenor_rce,timed_endpoints,29228
jimenor_rce,wire_length_um,6.04547e+06
