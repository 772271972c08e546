name,figure,value
jimenor_rce,bench_sweep_cycles,960
jimenor_rce,cell_area_um2,1.11826e+06
jimenor_rce,core_area_um2,4.60938e+06
jimenor_rce,die_area_um2,4.80283e+06
jimenor_rce,excepted_endpoints,2862
jimenor_rce,exceptions,20
jimenor_rce,hold_slack_ns,0.061792
jimenor_rce,max_delays_ns,8
jimenor_rce,period_ns,8
jimenor_rce,power_mw,162.318
jimenor_rce,setup_slack_ns,0.063901
jimenor_rce,synth_cells,68513
jimenor_rce,timed_endpoints,27733
jimenor_rce,wire_length_um,5.55155e+06
