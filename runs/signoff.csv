name,figure,value
dau,bench_apb_added_cycles,3
dau,bench_elements,3
dau,bench_hash_end_ns,324477
dau,bench_hash_start_ns,5439
dau,bench_idle_end_ns,51357
dau,bench_idle_start_ns,5739
dau,bench_lock_mailbox_cycles,1
dau,bench_lock_reset_cycles,0
dau,bench_lock_ring_cycles,2
dau,bench_lock_testmode_cycles,0
dau,bench_mul1024_cycles,1589
dau,bench_mul3072_cycles,12405
dau,bench_verify3072_cycles,236010
dau,bench_workload_end_ns,1.59943e+06
dau,bench_workload_start_ns,27606
dau,cell_area_um2,771777
dau,core_area_um2,1.87077e+06
dau,die_area_um2,1.99387e+06
dau,excepted_endpoints,192
dau,exceptions,20
dau,hold_slack_ns,0.03628
dau,max_delays_ns,66.66
dau,mul3072_cycles_times_elements,37215
dau,period_ns,6.66
dau,power_mw,53.0674
dau,setup_slack_ns,0.108861
dau,synth_cells,37736
dau,timed_endpoints,25281
dau,wire_length_um,2.9861e+06
