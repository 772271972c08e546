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
jimenor_rce-1.3,bench_sweep_cycles,960
jimenor_rce-1.3,bench_sweep_cycles_fixed,960
jimenor_rce-1.3,bench_sweep_cycles_normal,960
jimenor_rce-1.3,cell_area_um2,1.19825e+06
jimenor_rce-1.3,core_area_um2,4.57027e+06
jimenor_rce-1.3,die_area_um2,4.80283e+06
jimenor_rce-1.3,excepted_endpoints,4154
jimenor_rce-1.3,exceptions,18
jimenor_rce-1.3,hold_slack_ns,0.120585
jimenor_rce-1.3,max_delays_ns,8
jimenor_rce-1.3,period_ns,8
jimenor_rce-1.3,power_mw,168.599
jimenor_rce-1.3,setup_slack_ns,0.173388
jimenor_rce-1.3,synth_cells,69846
jimenor_rce-1.3,timed_endpoints,29252
jimenor_rce-1.3,wire_length_um,6.05274e+06
