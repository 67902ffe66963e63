name,figure,value
lmx_rxpart,bench_delivered_bits_per_cycle,1024
lmx_rxpart,cell_area_um2,5382.53
lmx_rxpart,core_area_um2,9420.44
lmx_rxpart,die_area_um2,9845.25
lmx_rxpart,excepted_endpoints,3700
lmx_rxpart,exceptions,10
lmx_rxpart,hold_slack_ns,0.002808
lmx_rxpart,max_delays_ns,2.8938
lmx_rxpart,period_ns,0.941
lmx_rxpart,power_mw,18.6626
lmx_rxpart,setup_slack_ns,0.004301
lmx_rxpart,synth_cells,30966
lmx_rxpart,timed_endpoints,33266
lmx_rxpart,wire_length_um,219380
lmx_top,bench_delivered_bits_per_cycle,1024
lmx_top,cell_area_um2,4578.57
lmx_top,core_area_um2,80312.9
lmx_top,die_area_um2,82933.6
lmx_top,excepted_endpoints,3156
lmx_top,exceptions,16
lmx_top,hold_slack_ns,0.008353
lmx_top,max_delays_ns,4.1948
lmx_top,period_ns,0.941
lmx_top,power_mw,240.299
lmx_top,setup_slack_ns,0.014155
lmx_top,synth_cells,20157
lmx_top,timed_endpoints,25746
lmx_top,wire_length_um,730692
