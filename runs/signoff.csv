name,figure,value
pec_cluster,bench_cycles_per_header,21.71
pec_cluster,cell_area_um2,359295
pec_cluster,core_area_um2,6.7579e+06
pec_cluster,die_area_um2,6.8191e+06
pec_cluster,excepted_endpoints,344
pec_cluster,exceptions,8
pec_cluster,hold_slack_ns,0.072509
pec_cluster,max_delays_ns,13
pec_cluster,period_ns,13.333
pec_cluster,power_mw,117.144
pec_cluster,setup_slack_ns,1.2044
pec_cluster,synth_cells,20962
pec_cluster,timed_endpoints,29668
pec_cluster,wire_length_um,2.5759e+06
pec_cluster-clock,bench_cycles_per_header,21.71
pec_cluster-clock,cell_area_um2,364024
pec_cluster-clock,core_area_um2,6.7579e+06
pec_cluster-clock,die_area_um2,6.8191e+06
pec_cluster-clock,excepted_endpoints,344
pec_cluster-clock,exceptions,8
pec_cluster-clock,hold_slack_ns,0.072488
pec_cluster-clock,max_delays_ns,13
pec_cluster-clock,period_ns,13.333
pec_cluster-clock,power_mw,117.861
pec_cluster-clock,setup_slack_ns,0.686413
pec_cluster-clock,synth_cells,20750
pec_cluster-clock,timed_endpoints,29663
pec_cluster-clock,wire_length_um,2.61586e+06
pec_cluster-eco,bench_cycles_per_header,21.71
pec_cluster-eco,cell_area_um2,363357
pec_cluster-eco,core_area_um2,6.7579e+06
pec_cluster-eco,die_area_um2,6.8191e+06
pec_cluster-eco,excepted_endpoints,344
pec_cluster-eco,exceptions,8
pec_cluster-eco,hold_slack_ns,0.072449
pec_cluster-eco,max_delays_ns,13
pec_cluster-eco,period_ns,13.333
pec_cluster-eco,power_mw,117.714
pec_cluster-eco,setup_slack_ns,0.433374
pec_cluster-eco,synth_cells,20750
pec_cluster-eco,timed_endpoints,29663
pec_cluster-eco,wire_length_um,2.61478e+06
