name,figure,value
nfc_channel,bench_cycles,34056
nfc_channel,bench_throughput_mb_s,332
nfc_channel,bench_workload_mb_s,319.5
nfc_channel,cell_area_um2,373081
nfc_channel,core_area_um2,1.12611e+06
nfc_channel,die_area_um2,1.14386e+06
nfc_channel,excepted_endpoints,1258
nfc_channel,exceptions,16
nfc_channel,hold_slack_ns,0.063432
nfc_channel,max_delays_ns,25.018
nfc_channel,period_ns,6.024
nfc_channel,power_mw,21.7469
nfc_channel,setup_slack_ns,0.830336
nfc_channel,synth_cells,16348
nfc_channel,timed_endpoints,18048
nfc_channel,wire_length_um,1.08685e+06
