name,figure,value
cgw,bench_core_cycles_per_request,2.005
cgw,bench_link_cycles_per_granule_in,4
cgw,bench_link_cycles_per_granule_out,4
cgw,cell_area_um2,650466
cgw,core_area_um2,3.09509e+06
cgw,die_area_um2,3.1155e+06
cgw,excepted_endpoints,812
cgw,exceptions,16
cgw,hold_slack_ns,-2.12132
cgw,max_delays_ns,12
cgw,period_ns,12
cgw,power_mw,129.699
cgw,setup_slack_ns,-4.52628
cgw,synth_cells,54216
cgw,timed_endpoints,47353
cgw,wire_length_um,4.8564e+06
