name,figure,value
mfmv_slice,bench_idle_read_latency,8
mfmv_slice,bench_lanes,1
mfmv_slice,bench_sbrow_cycles,2887
mfmv_slice,cell_area_um2,8268.96
mfmv_slice,core_area_um2,19927.2
mfmv_slice,die_area_um2,20237.7
mfmv_slice,excepted_endpoints,0
mfmv_slice,exceptions,4
mfmv_slice,hold_slack_ns,0.004424
mfmv_slice,period_ns,0.8889
mfmv_slice,power_mw,55.9599
mfmv_slice,setup_slack_ns,0.022633
mfmv_slice,synth_cells,50894
mfmv_slice,timed_endpoints,35466
mfmv_slice,wire_length_um,344998
mfmv_top,bench_idle_read_latency,8
mfmv_top,bench_lanes,1
mfmv_top,bench_sbrow_cycles,2887
mfmv_top,cell_area_um2,8483.8
mfmv_top,core_area_um2,130480
mfmv_top,die_area_um2,131319
mfmv_top,excepted_endpoints,76
mfmv_top,exceptions,5
mfmv_top,hold_slack_ns,0.004832
mfmv_top,max_delays_ns,3.5556
mfmv_top,period_ns,0.8889
mfmv_top,power_mw,252.621
mfmv_top,projection_cycles_at_two_lanes,1443.5
mfmv_top,setup_slack_ns,-0.009057
mfmv_top,synth_cells,37923
mfmv_top,timed_endpoints,34638
mfmv_top,wire_length_um,1.10278e+06
