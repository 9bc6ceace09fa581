name,figure,value
sfh_ingress,bench_cycles,23459
sfh_ingress,bench_delivered_pct,100
sfh_ingress,bench_link_load_pct,100
sfh_ingress,bench_outputs_per_hit,1.8
sfh_ingress,cell_area_um2,3815.57
sfh_ingress,core_area_um2,6002.88
sfh_ingress,die_area_um2,6171.42
sfh_ingress,excepted_endpoints,832
sfh_ingress,exceptions,10
sfh_ingress,hold_slack_ns,0.010574
sfh_ingress,max_delays_ns,1.777
sfh_ingress,period_ns,0.8889
sfh_ingress,power_mw,5.15693
sfh_ingress,setup_slack_ns,0.162211
sfh_ingress,synth_cells,21461
sfh_ingress,timed_endpoints,23740
sfh_ingress,wire_length_um,109989
