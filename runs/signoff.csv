name,figure,value
spmm,bench_cycles,35941
spmm,bench_nnz_per_kcycle,966
spmm,cell_area_um2,10352
spmm,core_area_um2,53767.2
spmm,die_area_um2,54782.4
spmm,die_aspect,1.29897
spmm,excepted_endpoints,300
spmm,exceptions,20
spmm,hold_slack_ns,0.002452
spmm,max_delays_ns,1.176
spmm,period_ns,1.176
spmm,power_mw,97.279
spmm,setup_slack_ns,0.023227
spmm,synth_cells,74369
spmm,timed_endpoints,36694
spmm,wire_length_um,501955
spmm_eco,bench_cycles,35941
spmm_eco,bench_nnz_per_kcycle,966
spmm_eco,cell_area_um2,10352
spmm_eco,core_area_um2,53767.2
spmm_eco,die_area_um2,54782.4
spmm_eco,die_aspect,1.29897
spmm_eco,eco_disturbed_cells,0
spmm_eco,excepted_endpoints,300
spmm_eco,exceptions,20
spmm_eco,hold_slack_ns,0.002599
spmm_eco,max_delays_ns,1.176
spmm_eco,period_ns,1.176
spmm_eco,power_mw,97.2844
spmm_eco,setup_slack_ns,0.023224
spmm_eco,synth_cells,74488
spmm_eco,timed_endpoints,36704
spmm_eco,wire_length_um,502292
