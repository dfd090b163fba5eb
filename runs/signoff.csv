name,figure,value
l2_slice,bench_idle_end_ns,2614
l2_slice,bench_idle_start_ns,413
l2_slice,bench_logged_write_extra_cycles,0
l2_slice,bench_read_beats_per_kcycle,1000
l2_slice,bench_read_latency_cycles,4
l2_slice,bench_workload_end_ns,5004
l2_slice,bench_workload_start_ns,909
l2_slice,cell_area_um2,15388.6
l2_slice,core_area_um2,83049.6
l2_slice,die_area_um2,84529.2
l2_slice,die_aspect,1.40022
l2_slice,excepted_endpoints,832
l2_slice,exceptions,10
l2_slice,hold_slack_ns,0.013955
l2_slice,max_delays_ns,1.25
l2_slice,period_ns,1.25
l2_slice,power_mw,138.303
l2_slice,setup_slack_ns,0.024846
l2_slice,synth_cells,57803
l2_slice,timed_endpoints,58456
l2_slice,wire_length_um,1.54078e+06
l2_slice-eco,bench_idle_end_ns,2614
l2_slice-eco,bench_idle_start_ns,413
l2_slice-eco,bench_logged_write_extra_cycles,0
l2_slice-eco,bench_read_beats_per_kcycle,1000
l2_slice-eco,bench_read_latency_cycles,4
l2_slice-eco,bench_workload_end_ns,5004
l2_slice-eco,bench_workload_start_ns,909
l2_slice-eco,cell_area_um2,14720.4
l2_slice-eco,core_area_um2,83049.6
l2_slice-eco,die_area_um2,84529.2
l2_slice-eco,die_aspect,1.40022
l2_slice-eco,excepted_endpoints,832
l2_slice-eco,exceptions,10
l2_slice-eco,hold_slack_ns,0.008682
l2_slice-eco,max_delays_ns,1.25
l2_slice-eco,period_ns,1.25
l2_slice-eco,power_mw,136.774
l2_slice-eco,setup_slack_ns,0.006443
l2_slice-eco,synth_cells,56476
l2_slice-eco,timed_endpoints,58456
l2_slice-eco,wire_length_um,1.42617e+06
l2_slice-vt,bench_idle_end_ns,2614
l2_slice-vt,bench_idle_start_ns,413
l2_slice-vt,bench_logged_write_extra_cycles,0
l2_slice-vt,bench_read_beats_per_kcycle,1000
l2_slice-vt,bench_read_latency_cycles,4
l2_slice-vt,bench_workload_end_ns,5004
l2_slice-vt,bench_workload_start_ns,909
l2_slice-vt,cell_area_um2,14720.4
l2_slice-vt,core_area_um2,83049.6
l2_slice-vt,die_area_um2,84529.2
l2_slice-vt,die_aspect,1.40022
l2_slice-vt,excepted_endpoints,832
l2_slice-vt,exceptions,10
l2_slice-vt,hold_slack_ns,0.008682
l2_slice-vt,max_delays_ns,1.25
l2_slice-vt,period_ns,1.25
l2_slice-vt,power_mw,135.662
l2_slice-vt,setup_slack_ns,0.016048
l2_slice-vt,synth_cells,56476
l2_slice-vt,timed_endpoints,58456
l2_slice-vt,wire_length_um,1.42617e+06
l2_slice_compact,bench_idle_end_ns,2614
l2_slice_compact,bench_idle_start_ns,413
l2_slice_compact,bench_logged_write_extra_cycles,0
l2_slice_compact,bench_read_beats_per_kcycle,1000
l2_slice_compact,bench_read_latency_cycles,4
l2_slice_compact,bench_workload_end_ns,5004
l2_slice_compact,bench_workload_start_ns,909
l2_slice_compact,cell_area_um2,14917.3
l2_slice_compact,core_area_um2,74284.6
l2_slice_compact,die_area_um2,75684.3
l2_slice_compact,die_aspect,1.40046
l2_slice_compact,excepted_endpoints,832
l2_slice_compact,exceptions,10
l2_slice_compact,hold_slack_ns,0.012822
l2_slice_compact,max_delays_ns,1.25
l2_slice_compact,period_ns,1.25
l2_slice_compact,power_mw,135.904
l2_slice_compact,setup_slack_ns,0.02178
l2_slice_compact,synth_cells,57803
l2_slice_compact,timed_endpoints,58456
l2_slice_compact,wire_length_um,1.41271e+06
