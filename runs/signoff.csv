name,figure,value
klamath_uoc,bench_latency_bank0,5
klamath_uoc,bench_latency_bank1,5
klamath_uoc,bench_latency_bank2,5
klamath_uoc,bench_latency_bank3,5
klamath_uoc,bench_uops_per_cycle,8
klamath_uoc,cell_area_um2,2099.94
klamath_uoc,core_area_um2,121774
klamath_uoc,die_area_um2,121774
klamath_uoc,excepted_endpoints,287
klamath_uoc,exceptions,15
klamath_uoc,hold_slack_ns,0.011122
klamath_uoc,max_delays_ns,1.25
klamath_uoc,period_ns,1.25
klamath_uoc,power_mw,148.861
klamath_uoc,setup_slack_ns,0.029555
klamath_uoc,synth_cells,5447
klamath_uoc,timed_endpoints,10792
klamath_uoc,wire_length_um,528087
uoc_bank,bench_latency_bank0,5
uoc_bank,bench_latency_bank1,5
uoc_bank,bench_latency_bank2,5
uoc_bank,bench_latency_bank3,5
uoc_bank,bench_uops_per_cycle,8
uoc_bank,cell_area_um2,3226.99
uoc_bank,core_area_um2,22657.6
uoc_bank,die_area_um2,22739.1
uoc_bank,excepted_endpoints,0
uoc_bank,exceptions,2
uoc_bank,hold_slack_ns,0.013859
uoc_bank,period_ns,1.25
uoc_bank,power_mw,32.234
uoc_bank,setup_slack_ns,0.01258
uoc_bank,synth_cells,13216
uoc_bank,timed_endpoints,19479
uoc_bank,wire_length_um,293181
uoc_fill,bench_latency_bank0,5
uoc_fill,bench_latency_bank1,5
uoc_fill,bench_latency_bank2,5
uoc_fill,bench_latency_bank3,5
uoc_fill,bench_uops_per_cycle,8
uoc_fill,cell_area_um2,1583.13
uoc_fill,core_area_um2,3787.53
uoc_fill,die_area_um2,3833.72
uoc_fill,excepted_endpoints,0
uoc_fill,exceptions,2
uoc_fill,hold_slack_ns,0.003654
uoc_fill,period_ns,1.25
uoc_fill,power_mw,9.73692
uoc_fill,setup_slack_ns,0.006662
uoc_fill,synth_cells,8215
uoc_fill,timed_endpoints,9777
uoc_fill,wire_length_um,62656.3
