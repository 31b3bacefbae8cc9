name,figure,value
dapitan_frm,bench_ahb_wait_cycles_max,7
dapitan_frm,bench_flit_interval_cycles,8
dapitan_frm,bench_forward_latency_cycles,18
dapitan_frm,bench_forward_latency_gaps_cycles,19
dapitan_frm,bench_forward_latency_gaps_net_cycles,18
dapitan_frm,cell_area_um2,14127.4
dapitan_frm,core_area_um2,57055
dapitan_frm,die_area_um2,57582.8
dapitan_frm,excepted_endpoints,3468
dapitan_frm,exceptions,20
dapitan_frm,hold_slack_ns,0.004082
dapitan_frm,max_delays_ns,10.925
dapitan_frm,period_ns,0.925
dapitan_frm,power_mw,185.551
dapitan_frm,setup_slack_ns,0.013114
dapitan_frm,synth_cells,88853
dapitan_frm,timed_endpoints,55448
dapitan_frm,wire_length_um,922925
dapitan_frm-eco,bench_ahb_wait_cycles_max,7
dapitan_frm-eco,bench_flit_interval_cycles,8
dapitan_frm-eco,bench_forward_latency_cycles,18
dapitan_frm-eco,bench_forward_latency_gaps_cycles,19
dapitan_frm-eco,bench_forward_latency_gaps_net_cycles,18
dapitan_frm-eco,cell_area_um2,14127.4
dapitan_frm-eco,core_area_um2,57055
dapitan_frm-eco,die_area_um2,57582.8
dapitan_frm-eco,excepted_endpoints,3468
dapitan_frm-eco,exceptions,20
dapitan_frm-eco,hold_slack_ns,0.004082
dapitan_frm-eco,max_delays_ns,10.89
dapitan_frm-eco,period_ns,0.89
dapitan_frm-eco,power_mw,190.696
dapitan_frm-eco,setup_slack_ns,0.000651
dapitan_frm-eco,synth_cells,88853
dapitan_frm-eco,timed_endpoints,55448
dapitan_frm-eco,wire_length_um,922925
