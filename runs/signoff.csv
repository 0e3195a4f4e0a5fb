name,figure,value
mpe_agg,bench_credit_stall_cycles_random_order,19
mpe_agg,bench_cycles_per_update,64
mpe_agg,bench_edges_per_kcycle,1000
mpe_agg,bench_edges_per_kcycle_random_order,993.9
mpe_agg,bench_steady_begin_ns,41684
mpe_agg,bench_steady_end_ns,50074
mpe_agg,cell_area_um2,4653.43
mpe_agg,core_area_um2,19265.7
mpe_agg,die_area_um2,19539.5
mpe_agg,excepted_endpoints,0
mpe_agg,exceptions,4
mpe_agg,hold_slack_ns,0.004568
mpe_agg,period_ns,1.111
mpe_agg,power_mw,26.7936
mpe_agg,setup_slack_ns,0.010982
mpe_agg,synth_cells,34309
mpe_agg,timed_endpoints,13980
mpe_agg,wire_length_um,248511
mpe_tile,bench_credit_stall_cycles_random_order,19
mpe_tile,bench_cycles_per_update,64
mpe_tile,bench_edges_per_kcycle,1000
mpe_tile,bench_edges_per_kcycle_random_order,993.9
mpe_tile,bench_steady_begin_ns,41684
mpe_tile,bench_steady_end_ns,50074
mpe_tile,cell_area_um2,5848.65
mpe_tile,core_area_um2,99724.6
mpe_tile,die_area_um2,100383
mpe_tile,excepted_endpoints,1648
mpe_tile,exceptions,10
mpe_tile,hold_slack_ns,0.004007
mpe_tile,max_delays_ns,1.111
mpe_tile,period_ns,1.111
mpe_tile,power_mw,145.265
mpe_tile,setup_slack_ns,0.021478
mpe_tile,synth_cells,31488
mpe_tile,timed_endpoints,29503
mpe_tile,wire_length_um,354078
