name,figure,value
pec_cluster,bench_cycles_per_header,21.71
pec_cluster,cell_area_um2,347955
pec_cluster,core_area_um2,6.7579e+06
pec_cluster,die_area_um2,6.8191e+06
pec_cluster,excepted_endpoints,344
pec_cluster,exceptions,8
pec_cluster,hold_slack_ns,0.07886
pec_cluster,max_delays_ns,13
pec_cluster,period_ns,13.333
pec_cluster,power_mw,115.418
pec_cluster,setup_slack_ns,1.5441
pec_cluster,synth_cells,20497
pec_cluster,timed_endpoints,29668
pec_cluster,wire_length_um,2.59731e+06
