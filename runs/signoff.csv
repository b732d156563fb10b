name,figure,value
he_acq,bench_cycles_per_sample,7
he_acq,bench_estimate_latency_cycles,4165
he_acq,bench_format_latency_cycles,9
he_acq,cell_area_um2,14020.6
he_acq,core_area_um2,46546.9
he_acq,die_area_um2,47502.9
he_acq,excepted_endpoints,0
he_acq,exceptions,2
he_acq,hold_slack_ns,0.006308
he_acq,period_ns,0.893
he_acq,power_mw,69.948
he_acq,setup_slack_ns,0.002586
he_acq,synth_cells,83983
he_acq,timed_endpoints,60522
he_acq,wire_length_um,727457
