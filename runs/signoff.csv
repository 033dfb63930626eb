name,figure,value
qrx,bench_decode_cycles,6
qrx,bench_throughput_mpps,424.2
qrx,cell_area_um2,7752.74
qrx,core_area_um2,43909.9
qrx,die_area_um2,46191.9
qrx,excepted_endpoints,1474
qrx,exceptions,29
qrx,hold_slack_ns,0.008107
qrx,max_delays_ns,0.943
qrx,period_ns,0.943
qrx,power_mw,79.6226
qrx,setup_slack_ns,0.017097
qrx,std_cell_power_mw,7.66851
qrx,synth_cells,31988
qrx,timed_endpoints,51486
qrx,wire_length_um,803167
qrx_fast,bench_decode_cycles,6
qrx_fast,bench_throughput_mpps,441.8
qrx_fast,cell_area_um2,7775.57
qrx_fast,core_area_um2,43909.9
qrx_fast,die_area_um2,46191.9
qrx_fast,excepted_endpoints,1474
qrx_fast,exceptions,29
qrx_fast,hold_slack_ns,0.004605
qrx_fast,max_delays_ns,0.892
qrx_fast,period_ns,0.892
qrx_fast,power_mw,81.9771
qrx_fast,setup_slack_ns,0.030575
qrx_fast,std_cell_power_mw,8.05265
qrx_fast,synth_cells,32293
qrx_fast,timed_endpoints,51486
qrx_fast,wire_length_um,796340
