name,figure,value
uoc_fill,bench_latency_bank0,5
uoc_fill,bench_latency_bank1,5
uoc_fill,bench_latency_bank2,5
uoc_fill,bench_latency_bank3,5
uoc_fill,bench_uops_per_cycle,8
uoc_fill,cell_area_um2,1587.83
uoc_fill,core_area_um2,3730.15
uoc_fill,die_area_um2,3775.64
uoc_fill,excepted_endpoints,0
uoc_fill,exceptions,2
uoc_fill,hold_slack_ns,0.000662
uoc_fill,period_ns,1.25
uoc_fill,power_mw,9.796
uoc_fill,setup_slack_ns,0.000531
uoc_fill,synth_cells,8256
uoc_fill,timed_endpoints,9586
uoc_fill,wire_length_um,66005.6
