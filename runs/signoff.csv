name,figure,value
sdfec_tile,bench_decoded_bits_per_cycle,64
sdfec_tile,bench_idle_from_ns,932.644
sdfec_tile,bench_idle_to_ns,2098.84
sdfec_tile,bench_row_latency_max_cycles,513
sdfec_tile,bench_row_latency_min_cycles,513
sdfec_tile,cell_area_um2,5101.5
sdfec_tile,core_area_um2,8519.44
sdfec_tile,die_area_um2,8816.93
sdfec_tile,excepted_endpoints,0
sdfec_tile,exceptions,1
sdfec_tile,hold_slack_ns,0.004773
sdfec_tile,period_ns,0.833
sdfec_tile,power_mw,24.2711
sdfec_tile,setup_slack_ns,0.029848
sdfec_tile,synth_cells,31384
sdfec_tile,timed_endpoints,25944
sdfec_tile,wire_length_um,214889
sdfec_top,bench_decoded_bits_per_cycle,64
sdfec_top,bench_idle_from_ns,932.644
sdfec_top,bench_idle_to_ns,2098.84
sdfec_top,bench_row_latency_max_cycles,513
sdfec_top,bench_row_latency_min_cycles,513
sdfec_top,cell_area_um2,6028.54
sdfec_top,core_area_um2,101461
sdfec_top,die_area_um2,101903
sdfec_top,excepted_endpoints,280
sdfec_top,exceptions,14
sdfec_top,hold_slack_ns,-0.008605
sdfec_top,max_delays_ns,29.666
sdfec_top,period_ns,0.833
sdfec_top,power_mw,336.587
sdfec_top,setup_slack_ns,0.010116
sdfec_top,synth_cells,25815
sdfec_top,timed_endpoints,42624
sdfec_top,wire_length_um,727902
