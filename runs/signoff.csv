name,figure,value
lds_bank_group,bench_banks,32
lds_bank_group,bench_bytes_per_cycle,128
lds_bank_group,bench_cycles,1823
lds_bank_group,bench_read_latency_cycles,8
lds_bank_group,cell_area_um2,4725.89
lds_bank_group,core_area_um2,11543.4
lds_bank_group,die_area_um2,12038.3
lds_bank_group,excepted_endpoints,32
lds_bank_group,exceptions,4
lds_bank_group,hold_slack_ns,0.008162
lds_bank_group,period_ns,0.99
lds_bank_group,power_mw,56.6438
lds_bank_group,setup_slack_ns,3.6e-05
lds_bank_group,synth_cells,25451
lds_bank_group,timed_endpoints,21324
lds_bank_group,wire_length_um,328459
