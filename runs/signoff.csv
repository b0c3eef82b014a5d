name,figure,value
koyukuk_tfp,bench_fit_latency_cycles,28
koyukuk_tfp,bench_idle_end_ns,87967.9
koyukuk_tfp,bench_idle_start_ns,84904.3
koyukuk_tfp,bench_load_end_ns,96269.4
koyukuk_tfp,bench_load_start_ns,88108.3
koyukuk_tfp,bench_road_interval_cycles,16
koyukuk_tfp,bench_strips_per_cycle,4
koyukuk_tfp,cell_area_um2,955746
koyukuk_tfp,core_area_um2,3.38332e+06
koyukuk_tfp,die_area_um2,3.46726e+06
koyukuk_tfp,excepted_endpoints,4576
koyukuk_tfp,exceptions,6
koyukuk_tfp,hold_slack_ns,0.062968
koyukuk_tfp,max_delays_ns,20
koyukuk_tfp,period_ns,8.51
koyukuk_tfp,power_mw,63.5488
koyukuk_tfp,setup_slack_ns,0.960949
koyukuk_tfp,synth_cells,46207
koyukuk_tfp,timed_endpoints,40760
koyukuk_tfp,wire_length_um,3.29228e+06
koyukuk_tfp-eco,bench_fit_latency_cycles,28
koyukuk_tfp-eco,bench_idle_end_ns,87967.9
koyukuk_tfp-eco,bench_idle_start_ns,84904.3
koyukuk_tfp-eco,bench_load_end_ns,96269.4
koyukuk_tfp-eco,bench_load_start_ns,88108.3
koyukuk_tfp-eco,bench_road_interval_cycles,16
koyukuk_tfp-eco,bench_strips_per_cycle,4
koyukuk_tfp-eco,cell_area_um2,956163
koyukuk_tfp-eco,core_area_um2,3.38332e+06
koyukuk_tfp-eco,die_area_um2,3.46726e+06
koyukuk_tfp-eco,excepted_endpoints,4576
koyukuk_tfp-eco,exceptions,6
koyukuk_tfp-eco,hold_slack_ns,0.063118
koyukuk_tfp-eco,max_delays_ns,20
koyukuk_tfp-eco,period_ns,8.51
koyukuk_tfp-eco,power_mw,63.56
koyukuk_tfp-eco,setup_slack_ns,0.515295
koyukuk_tfp-eco,synth_cells,46321
koyukuk_tfp-eco,timed_endpoints,40760
koyukuk_tfp-eco,wire_length_um,3.30394e+06
koyukuk_tfp-spares,bench_fit_latency_cycles,28
koyukuk_tfp-spares,bench_idle_end_ns,87967.9
koyukuk_tfp-spares,bench_idle_start_ns,84904.3
koyukuk_tfp-spares,bench_load_end_ns,96269.4
koyukuk_tfp-spares,bench_load_start_ns,88108.3
koyukuk_tfp-spares,bench_road_interval_cycles,16
koyukuk_tfp-spares,bench_strips_per_cycle,4
koyukuk_tfp-spares,cell_area_um2,975904
koyukuk_tfp-spares,core_area_um2,3.38332e+06
koyukuk_tfp-spares,die_area_um2,3.46726e+06
koyukuk_tfp-spares,excepted_endpoints,4576
koyukuk_tfp-spares,exceptions,6
koyukuk_tfp-spares,hold_slack_ns,0.065142
koyukuk_tfp-spares,max_delays_ns,20
koyukuk_tfp-spares,period_ns,8.51
koyukuk_tfp-spares,power_mw,63.5753
koyukuk_tfp-spares,setup_slack_ns,0.502988
koyukuk_tfp-spares,synth_cells,46321
koyukuk_tfp-spares,timed_endpoints,40760
koyukuk_tfp-spares,wire_length_um,3.32972e+06
koyukuk_tfp-version2,bench_fit_latency_cycles,28
koyukuk_tfp-version2,bench_idle_end_ns,87967.9
koyukuk_tfp-version2,bench_idle_start_ns,84904.3
koyukuk_tfp-version2,bench_load_end_ns,96269.4
koyukuk_tfp-version2,bench_load_start_ns,88108.3
koyukuk_tfp-version2,bench_road_interval_cycles,16
koyukuk_tfp-version2,bench_strips_per_cycle,4
koyukuk_tfp-version2,cell_area_um2,975904
koyukuk_tfp-version2,core_area_um2,3.38332e+06
koyukuk_tfp-version2,die_area_um2,3.46726e+06
koyukuk_tfp-version2,excepted_endpoints,4578
koyukuk_tfp-version2,exceptions,6
koyukuk_tfp-version2,hold_slack_ns,0.065144
koyukuk_tfp-version2,max_delays_ns,20
koyukuk_tfp-version2,period_ns,8.51
koyukuk_tfp-version2,power_mw,63.5839
koyukuk_tfp-version2,setup_slack_ns,0.498547
koyukuk_tfp-version2,synth_cells,45964
koyukuk_tfp-version2,timed_endpoints,40766
koyukuk_tfp-version2,wire_length_um,3.33423e+06
koyukuk_tfp_130,bench_fit_latency_cycles,28
koyukuk_tfp_130,bench_idle_end_ns,79491.5
koyukuk_tfp_130,bench_idle_start_ns,76723.1
koyukuk_tfp_130,bench_load_end_ns,86993.1
koyukuk_tfp_130,bench_load_start_ns,79618.4
koyukuk_tfp_130,bench_road_interval_cycles,16
koyukuk_tfp_130,bench_strips_per_cycle,4
koyukuk_tfp_130,cell_area_um2,977595
koyukuk_tfp_130,core_area_um2,3.38332e+06
koyukuk_tfp_130,die_area_um2,3.46726e+06
koyukuk_tfp_130,excepted_endpoints,4600
koyukuk_tfp_130,exceptions,6
koyukuk_tfp_130,hold_slack_ns,0.123731
koyukuk_tfp_130,max_delays_ns,20
koyukuk_tfp_130,period_ns,7.69
koyukuk_tfp_130,power_mw,70.4118
koyukuk_tfp_130,setup_slack_ns,0.342618
koyukuk_tfp_130,synth_cells,46217
koyukuk_tfp_130,timed_endpoints,40810
koyukuk_tfp_130,wire_length_um,3.29989e+06
koyukuk_tfp_130_banked,bench_fit_latency_cycles,28
koyukuk_tfp_130_banked,bench_idle_end_ns,79491.5
koyukuk_tfp_130_banked,bench_idle_start_ns,76723.1
koyukuk_tfp_130_banked,bench_load_end_ns,86993.1
koyukuk_tfp_130_banked,bench_load_start_ns,79618.4
koyukuk_tfp_130_banked,bench_road_interval_cycles,16
koyukuk_tfp_130_banked,bench_strips_per_cycle,4
koyukuk_tfp_130_banked,cell_area_um2,969833
koyukuk_tfp_130_banked,core_area_um2,3.38332e+06
koyukuk_tfp_130_banked,die_area_um2,3.46726e+06
koyukuk_tfp_130_banked,excepted_endpoints,4600
koyukuk_tfp_130_banked,exceptions,6
koyukuk_tfp_130_banked,hold_slack_ns,0.068881
koyukuk_tfp_130_banked,max_delays_ns,20
koyukuk_tfp_130_banked,period_ns,7.69
koyukuk_tfp_130_banked,power_mw,70.6558
koyukuk_tfp_130_banked,setup_slack_ns,0.626935
koyukuk_tfp_130_banked,synth_cells,46572
koyukuk_tfp_130_banked,timed_endpoints,41044
koyukuk_tfp_130_banked,wire_length_um,3.62781e+06
koyukuk_tfp_compact,bench_fit_latency_cycles,28
koyukuk_tfp_compact,bench_idle_end_ns,87967.9
koyukuk_tfp_compact,bench_idle_start_ns,84904.3
koyukuk_tfp_compact,bench_load_end_ns,96269.4
koyukuk_tfp_compact,bench_load_start_ns,88108.3
koyukuk_tfp_compact,bench_road_interval_cycles,16
koyukuk_tfp_compact,bench_strips_per_cycle,4
koyukuk_tfp_compact,cell_area_um2,962472
koyukuk_tfp_compact,core_area_um2,2.58724e+06
koyukuk_tfp_compact,die_area_um2,2.66072e+06
koyukuk_tfp_compact,excepted_endpoints,4590
koyukuk_tfp_compact,exceptions,6
koyukuk_tfp_compact,hold_slack_ns,0.105422
koyukuk_tfp_compact,max_delays_ns,20
koyukuk_tfp_compact,period_ns,8.51
koyukuk_tfp_compact,power_mw,63.1134
koyukuk_tfp_compact,setup_slack_ns,0.917743
koyukuk_tfp_compact,synth_cells,46112
koyukuk_tfp_compact,timed_endpoints,40774
koyukuk_tfp_compact,wire_length_um,2.94737e+06
koyukuk_tfp-respin,bench_fit_latency_cycles,28
koyukuk_tfp-respin,bench_idle_end_ns,87967.9
koyukuk_tfp-respin,bench_idle_start_ns,84904.3
koyukuk_tfp-respin,bench_load_end_ns,96269.4
koyukuk_tfp-respin,bench_load_start_ns,88108.3
koyukuk_tfp-respin,bench_road_interval_cycles,16
koyukuk_tfp-respin,bench_strips_per_cycle,4
koyukuk_tfp-respin,cell_area_um2,982487
koyukuk_tfp-respin,core_area_um2,3.38332e+06
koyukuk_tfp-respin,die_area_um2,3.46726e+06
koyukuk_tfp-respin,excepted_endpoints,4592
koyukuk_tfp-respin,exceptions,6
koyukuk_tfp-respin,hold_slack_ns,0.087129
koyukuk_tfp-respin,max_delays_ns,20
koyukuk_tfp-respin,period_ns,8.51
koyukuk_tfp-respin,power_mw,63.4398
koyukuk_tfp-respin,setup_slack_ns,0.961111
koyukuk_tfp-respin,synth_cells,46267
koyukuk_tfp-respin,timed_endpoints,40780
koyukuk_tfp-respin,wire_length_um,3.26963e+06
