name,figure,value
vfv,bench_cycles,4580
vfv,bench_rtp_verdict_cycles,9
vfv,bench_sip_verdict_cycles,14
vfv,bench_throughput_pct,100
vfv,cell_area_um2,15567.3
vfv,core_area_um2,40019.2
vfv,die_area_um2,40960
vfv,excepted_endpoints,0
vfv,exceptions,2
vfv,hold_slack_ns,0.002921
vfv,period_ns,0.8888
vfv,power_mw,76.4255
vfv,setup_slack_ns,0.007603
vfv,synth_cells,93599
vfv,timed_endpoints,85942
vfv,wire_length_um,879983
