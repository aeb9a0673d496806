name,figure,value
ammer_xbar,bench_egress_mb_per_s,3600.1
ammer_xbar,bench_ingress_mb_per_s,3600.1
ammer_xbar,cell_area_um2,1.78519e+06
ammer_xbar,core_area_um2,4.1208e+06
ammer_xbar,die_area_um2,4.2994e+06
ammer_xbar,excepted_endpoints,14004
ammer_xbar,exceptions,9
ammer_xbar,hold_slack_ns,-0.170297
ammer_xbar,max_delays_ns,54.46
ammer_xbar,period_ns,7.042
ammer_xbar,power_mw,95.3564
ammer_xbar,setup_slack_ns,-0.142023
ammer_xbar,synth_cells,65296
ammer_xbar,timed_endpoints,162318
ammer_xbar,wire_length_um,1.03997e+07
