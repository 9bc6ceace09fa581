name,figure,value
sainfoin_hd,bench_cycles,23459
sainfoin_hd,bench_delivered_pct,100
sainfoin_hd,bench_link_load_pct,100
sainfoin_hd,bench_outputs_per_hit,1.8
sainfoin_hd,cell_area_um2,13196.9
sainfoin_hd,core_area_um2,52700.9
sainfoin_hd,die_area_um2,53254.3
sainfoin_hd,excepted_endpoints,624
sainfoin_hd,exceptions,16
sainfoin_hd,hold_slack_ns,0.01423
sainfoin_hd,max_delays_ns,1.777
sainfoin_hd,period_ns,0.8889
sainfoin_hd,power_mw,75.1258
sainfoin_hd,setup_slack_ns,0.025826
sainfoin_hd,synth_cells,66390
sainfoin_hd,timed_endpoints,68580
sainfoin_hd,wire_length_um,870163
sfh_ingress,bench_cycles,23459
sfh_ingress,bench_delivered_pct,100
sfh_ingress,bench_link_load_pct,100
sfh_ingress,bench_outputs_per_hit,1.8
sfh_ingress,cell_area_um2,3361.96
sfh_ingress,core_area_um2,5193.98
sfh_ingress,die_area_um2,5351.44
sfh_ingress,excepted_endpoints,600
sfh_ingress,exceptions,10
sfh_ingress,hold_slack_ns,0.014878
sfh_ingress,max_delays_ns,1.777
sfh_ingress,period_ns,0.8889
sfh_ingress,power_mw,3.13597
sfh_ingress,setup_slack_ns,0.025083
sfh_ingress,synth_cells,14356
sfh_ingress,timed_endpoints,23200
sfh_ingress,wire_length_um,89729.9
