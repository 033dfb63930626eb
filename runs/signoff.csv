name,figure,value
qrx,bench_decode_cycles,6
qrx,bench_throughput_mpps,424.2
qrx,cell_area_um2,8125.84
qrx,core_area_um2,43909.9
qrx,die_area_um2,46191.9
qrx,hold_slack_ns,0.007715
qrx,period_ns,0.943
qrx,power_mw,81.2819
qrx,setup_slack_ns,0.02857
qrx,synth_cells,33077
qrx,wire_length_um,825279
