name,figure,value
ferdinand_nfc,bench_cycles,34056
ferdinand_nfc,bench_throughput_mb_s,400
ferdinand_nfc,bench_workload_mb_s,385
ferdinand_nfc,cell_area_um2,266637
ferdinand_nfc,core_area_um2,6.57678e+06
ferdinand_nfc,die_area_um2,6.63635e+06
ferdinand_nfc,excepted_endpoints,880
ferdinand_nfc,exceptions,21
ferdinand_nfc,hold_slack_ns,0.006548
ferdinand_nfc,max_delays_ns,20.518
ferdinand_nfc,period_ns,5
ferdinand_nfc,power_mw,49.3807
ferdinand_nfc,setup_slack_ns,0.054056
ferdinand_nfc,synth_cells,3989
ferdinand_nfc,timed_endpoints,9993
ferdinand_nfc,wire_length_um,2.97681e+06
ferdinand_nfc_166,bench_cycles,34056
ferdinand_nfc_166,bench_throughput_mb_s,332
ferdinand_nfc_166,bench_workload_mb_s,319.5
ferdinand_nfc_166,cell_area_um2,266637
ferdinand_nfc_166,core_area_um2,6.57678e+06
ferdinand_nfc_166,die_area_um2,6.63635e+06
ferdinand_nfc_166,excepted_endpoints,880
ferdinand_nfc_166,exceptions,21
ferdinand_nfc_166,hold_slack_ns,0.006548
ferdinand_nfc_166,max_delays_ns,32.566
ferdinand_nfc_166,period_ns,6.024
ferdinand_nfc_166,power_mw,43.091
ferdinand_nfc_166,setup_slack_ns,0.405816
ferdinand_nfc_166,synth_cells,3989
ferdinand_nfc_166,timed_endpoints,9993
ferdinand_nfc_166,wire_length_um,2.97681e+06
ferdinand_nfc_eco,bench_cycles,34056
ferdinand_nfc_eco,bench_throughput_mb_s,332
ferdinand_nfc_eco,bench_workload_mb_s,319.5
ferdinand_nfc_eco,cell_area_um2,239753
ferdinand_nfc_eco,core_area_um2,6.68117e+06
ferdinand_nfc_eco,die_area_um2,6.74086e+06
ferdinand_nfc_eco,excepted_endpoints,2420
ferdinand_nfc_eco,exceptions,21
ferdinand_nfc_eco,hold_slack_ns,0.100142
ferdinand_nfc_eco,max_delays_ns,32.566
ferdinand_nfc_eco,period_ns,6.024
ferdinand_nfc_eco,power_mw,103.046
ferdinand_nfc_eco,setup_slack_ns,0.369058
ferdinand_nfc_eco,synth_cells,5941
ferdinand_nfc_eco,timed_endpoints,9919
ferdinand_nfc_eco,wire_length_um,2.89815e+06
nfc_channel,bench_cycles,34056
nfc_channel,bench_throughput_mb_s,400
nfc_channel,bench_workload_mb_s,385
nfc_channel,cell_area_um2,362711
nfc_channel,core_area_um2,1.04523e+06
nfc_channel,die_area_um2,1.0626e+06
nfc_channel,excepted_endpoints,1258
nfc_channel,exceptions,16
nfc_channel,hold_slack_ns,0.000239
nfc_channel,max_delays_ns,25.018
nfc_channel,period_ns,5
nfc_channel,power_mw,9.27183
nfc_channel,setup_slack_ns,0.054774
nfc_channel,synth_cells,12851
nfc_channel,timed_endpoints,18232
nfc_channel,wire_length_um,1.05881e+06
nfc_channel_166,bench_cycles,34056
nfc_channel_166,bench_throughput_mb_s,332
nfc_channel_166,bench_workload_mb_s,319.5
nfc_channel_166,cell_area_um2,362711
nfc_channel_166,core_area_um2,1.04523e+06
nfc_channel_166,die_area_um2,1.0626e+06
nfc_channel_166,excepted_endpoints,1258
nfc_channel_166,exceptions,16
nfc_channel_166,hold_slack_ns,0.000239
nfc_channel_166,max_delays_ns,25.018
nfc_channel_166,period_ns,6.024
nfc_channel_166,power_mw,7.98056
nfc_channel_166,setup_slack_ns,1.07877
nfc_channel_166,synth_cells,12851
nfc_channel_166,timed_endpoints,18232
nfc_channel_166,wire_length_um,1.05881e+06
nfc_channel_eco,bench_cycles,34056
nfc_channel_eco,bench_throughput_mb_s,332
nfc_channel_eco,bench_workload_mb_s,319.5
nfc_channel_eco,cell_area_um2,371620
nfc_channel_eco,core_area_um2,1.07011e+06
nfc_channel_eco,die_area_um2,1.08761e+06
nfc_channel_eco,excepted_endpoints,1258
nfc_channel_eco,exceptions,16
nfc_channel_eco,hold_slack_ns,0.068417
nfc_channel_eco,max_delays_ns,25.018
nfc_channel_eco,period_ns,6.024
nfc_channel_eco,power_mw,21.6454
nfc_channel_eco,setup_slack_ns,0.814903
nfc_channel_eco,synth_cells,16312
nfc_channel_eco,timed_endpoints,18048
nfc_channel_eco,wire_length_um,1.07323e+06
