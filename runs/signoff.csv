name,figure,value
dau,bench_apb_added_cycles,3
dau,bench_elements,3
dau,bench_hash_end_ns,355599
dau,bench_hash_start_ns,5899
dau,bench_idle_end_ns,56204
dau,bench_idle_start_ns,6199
dau,bench_lock_mailbox_cycles,1
dau,bench_lock_reset_cycles,0
dau,bench_lock_ring_cycles,2
dau,bench_lock_testmode_cycles,0
dau,bench_mul1024_cycles,1589
dau,bench_mul3072_cycles,12405
dau,bench_verify3072_cycles,236010
dau,bench_workload_end_ns,1.75304e+06
dau,bench_workload_start_ns,30171
dau,cell_area_um2,767156
dau,core_area_um2,1.87077e+06
dau,die_area_um2,1.99387e+06
dau,excepted_endpoints,192
dau,exceptions,20
dau,hold_slack_ns,0.037904
dau,max_delays_ns,67.3
dau,mul3072_cycles_times_elements,37215
dau,period_ns,7.3
dau,power_mw,48.1883
dau,setup_slack_ns,0.133371
dau,synth_cells,37123
dau,timed_endpoints,24951
dau,wire_length_um,2.9685e+06
