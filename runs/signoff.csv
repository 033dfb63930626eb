name,figure,value
qrx,bench_decode_cycles,6
qrx,bench_throughput_mpps,424.2
qrx,cell_area_um2,7835.88
qrx,core_area_um2,43909.9
qrx,die_area_um2,46191.9
qrx,excepted_endpoints,1474
qrx,exceptions,29
qrx,hold_slack_ns,0.006954
qrx,max_delays_ns,0.943
qrx,period_ns,0.943
qrx,power_mw,79.7564
qrx,setup_slack_ns,0.013426
qrx,std_cell_power_mw,7.80525
qrx,synth_cells,32518
qrx,timed_endpoints,51486
qrx,wire_length_um,823213
