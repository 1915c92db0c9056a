name,figure,value
lds_bank_group,bench_banks,32
lds_bank_group,bench_bytes_per_cycle,128
lds_bank_group,bench_cycles,1823
lds_bank_group,bench_read_latency_cycles,8
lds_bank_group,cell_area_um2,4687.97
lds_bank_group,core_area_um2,11543.4
lds_bank_group,die_area_um2,12038.3
lds_bank_group,excepted_endpoints,32
lds_bank_group,exceptions,4
lds_bank_group,hold_slack_ns,0.007775
lds_bank_group,period_ns,0.99
lds_bank_group,power_mw,56.6914
lds_bank_group,setup_slack_ns,0.02094
lds_bank_group,synth_cells,25451
lds_bank_group,timed_endpoints,21324
lds_bank_group,wire_length_um,329250
lds_bank_group-eco105,bench_banks,32
lds_bank_group-eco105,bench_bytes_per_cycle,128
lds_bank_group-eco105,bench_cycles,1823
lds_bank_group-eco105,bench_read_latency_cycles,8
lds_bank_group-eco105,cell_area_um2,4688.34
lds_bank_group-eco105,core_area_um2,11543.4
lds_bank_group-eco105,die_area_um2,12038.3
lds_bank_group-eco105,excepted_endpoints,32
lds_bank_group-eco105,exceptions,4
lds_bank_group-eco105,hold_slack_ns,0.007708
lds_bank_group-eco105,period_ns,0.952
lds_bank_group-eco105,power_mw,57.9607
lds_bank_group-eco105,setup_slack_ns,0.010388
lds_bank_group-eco105,synth_cells,25451
lds_bank_group-eco105,timed_endpoints,21324
lds_bank_group-eco105,wire_length_um,329291
taurage_lds,bench_banks,32
taurage_lds,bench_bytes_per_cycle,128
taurage_lds,bench_cycles,1823
taurage_lds,bench_read_latency_cycles,8
taurage_lds,bytes_per_bank_per_cycle,4
taurage_lds,cell_area_um2,20935.8
taurage_lds,core_area_um2,256801
taurage_lds,die_area_um2,259200
taurage_lds,excepted_endpoints,208
taurage_lds,exceptions,4
taurage_lds,hold_slack_ns,0.006478
taurage_lds,period_ns,0.99
taurage_lds,power_mw,93.7234
taurage_lds,setup_slack_ns,0.001955
taurage_lds,synth_cells,76873
taurage_lds,timed_endpoints,77592
taurage_lds,wire_length_um,4.84304e+06
