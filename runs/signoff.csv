name,figure,value
bingol_urc,bench_ingress_samples_per_kcycle,4000
bingol_urc,bench_lanes,4
bingol_urc,cell_area_um2,20562.8
bingol_urc,core_area_um2,60606.1
bingol_urc,die_area_um2,62770
bingol_urc,excepted_endpoints,6200
bingol_urc,exceptions,16
bingol_urc,hold_slack_ns,0.00609
bingol_urc,ingress_rate_per_lane,1000
bingol_urc,max_delays_ns,13.501
bingol_urc,period_ns,0.941
bingol_urc,power_mw,114.552
bingol_urc,setup_slack_ns,0.0034
bingol_urc,synth_cells,140974
bingol_urc,timed_endpoints,94700
bingol_urc,wire_length_um,1.15886e+06
