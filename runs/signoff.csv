name,figure,value
qrx,bench_decode_cycles,6
qrx,bench_throughput_mpps,424.2
qrx,cell_area_um2,7833.15
qrx,core_area_um2,43909.9
qrx,die_area_um2,46191.9
qrx,excepted_endpoints,1474
qrx,exceptions,29
qrx,hold_slack_ns,0.006851
qrx,max_delays_ns,0.943
qrx,period_ns,0.943
qrx,power_mw,79.7566
qrx,setup_slack_ns,0.01585
qrx,std_cell_power_mw,7.80573
qrx,synth_cells,32518
qrx,timed_endpoints,51486
qrx,wire_length_um,823557
