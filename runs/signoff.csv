name,figure,value
kokkola_klt,bench_cycles_per_feature,512
kokkola_klt,bench_cycles_per_iteration,64
kokkola_klt,cell_area_um2,8689.17
kokkola_klt,core_area_um2,31644
kokkola_klt,die_area_um2,33213.5
kokkola_klt,excepted_endpoints,1612
kokkola_klt,exceptions,6
kokkola_klt,hold_slack_ns,0.005935
kokkola_klt,max_delays_ns,7.191
kokkola_klt,period_ns,0.941
kokkola_klt,power_mw,69.0243
kokkola_klt,setup_slack_ns,0.040255
kokkola_klt,synth_cells,42274
kokkola_klt,timed_endpoints,52623
kokkola_klt,wire_length_um,468662
kokkola_klt_1200,bench_cycles_per_feature,512
kokkola_klt_1200,bench_cycles_per_iteration,64
kokkola_klt_1200,cell_area_um2,8815.94
kokkola_klt_1200,core_area_um2,31644
kokkola_klt_1200,die_area_um2,33213.5
kokkola_klt_1200,excepted_endpoints,1618
kokkola_klt_1200,exceptions,6
kokkola_klt_1200,hold_slack_ns,0.007091
kokkola_klt_1200,max_delays_ns,7.083
kokkola_klt_1200,period_ns,0.833
kokkola_klt_1200,power_mw,74.746
kokkola_klt_1200,setup_slack_ns,0.021463
kokkola_klt_1200,synth_cells,43261
kokkola_klt_1200,timed_endpoints,52638
kokkola_klt_1200,wire_length_um,474575
kokkola_klt_compact,bench_cycles_per_feature,512
kokkola_klt_compact,bench_cycles_per_iteration,64
kokkola_klt_compact,cell_area_um2,8826.22
kokkola_klt_compact,core_area_um2,26006
kokkola_klt_compact,die_area_um2,27430.6
kokkola_klt_compact,excepted_endpoints,1636
kokkola_klt_compact,exceptions,6
kokkola_klt_compact,hold_slack_ns,0.007686
kokkola_klt_compact,max_delays_ns,7.083
kokkola_klt_compact,period_ns,0.833
kokkola_klt_compact,power_mw,51.0103
kokkola_klt_compact,setup_slack_ns,0.032523
kokkola_klt_compact,synth_cells,43328
kokkola_klt_compact,timed_endpoints,53009
kokkola_klt_compact,wire_length_um,499636
kokkola_klt_handoff,bench_cycles_per_feature,512
kokkola_klt_handoff,bench_cycles_per_iteration,64
kokkola_klt_handoff,cell_area_um2,8696.52
kokkola_klt_handoff,core_area_um2,31644
kokkola_klt_handoff,die_area_um2,33213.5
kokkola_klt_handoff,excepted_endpoints,1620
kokkola_klt_handoff,exceptions,6
kokkola_klt_handoff,hold_slack_ns,0.005935
kokkola_klt_handoff,max_delays_ns,7.191
kokkola_klt_handoff,period_ns,0.941
kokkola_klt_handoff,power_mw,69.0267
kokkola_klt_handoff,setup_slack_ns,0.040244
kokkola_klt_handoff,synth_cells,42526
kokkola_klt_handoff,timed_endpoints,52639
kokkola_klt_handoff,wire_length_um,470331
kokkola_klt_low_power,bench_cycles_per_feature,512
kokkola_klt_low_power,bench_cycles_per_iteration,64
kokkola_klt_low_power,cell_area_um2,8845.02
kokkola_klt_low_power,core_area_um2,31644
kokkola_klt_low_power,die_area_um2,33213.5
kokkola_klt_low_power,excepted_endpoints,1636
kokkola_klt_low_power,exceptions,6
kokkola_klt_low_power,hold_slack_ns,0.001962
kokkola_klt_low_power,max_delays_ns,7.083
kokkola_klt_low_power,period_ns,0.833
kokkola_klt_low_power,power_mw,51.0345
kokkola_klt_low_power,setup_slack_ns,0.031319
kokkola_klt_low_power,synth_cells,43328
kokkola_klt_low_power,timed_endpoints,53001
kokkola_klt_low_power,wire_length_um,484462
kokkola_klt_maxiter,bench_cycles_per_feature,512
kokkola_klt_maxiter,bench_cycles_per_iteration,64
kokkola_klt_maxiter,cell_area_um2,8873.81
kokkola_klt_maxiter,core_area_um2,31644
kokkola_klt_maxiter,die_area_um2,33213.5
kokkola_klt_maxiter,excepted_endpoints,1626
kokkola_klt_maxiter,exceptions,6
kokkola_klt_maxiter,hold_slack_ns,0.007184
kokkola_klt_maxiter,max_delays_ns,7.083
kokkola_klt_maxiter,period_ns,0.833
kokkola_klt_maxiter,power_mw,74.7761
kokkola_klt_maxiter,setup_slack_ns,0.021931
kokkola_klt_maxiter,synth_cells,43076
kokkola_klt_maxiter,timed_endpoints,52830
kokkola_klt_maxiter,wire_length_um,482627
kokkola_klt_slot7,bench_cycles_per_feature,512
kokkola_klt_slot7,bench_cycles_per_iteration,64
kokkola_klt_slot7,cell_area_um2,7835.85
kokkola_klt_slot7,core_area_um2,24249.5
kokkola_klt_slot7,die_area_um2,25625.8
kokkola_klt_slot7,excepted_endpoints,1520
kokkola_klt_slot7,exceptions,6
kokkola_klt_slot7,hold_slack_ns,0.007689
kokkola_klt_slot7,max_delays_ns,7.083
kokkola_klt_slot7,period_ns,0.833
kokkola_klt_slot7,power_mw,50.4001
kokkola_klt_slot7,setup_slack_ns,0.035439
kokkola_klt_slot7,synth_cells,39514
kokkola_klt_slot7,timed_endpoints,46753
kokkola_klt_slot7,wire_length_um,425673
kokkola_klt_slot7_hold,bench_cycles_per_feature,512
kokkola_klt_slot7_hold,bench_cycles_per_iteration,64
kokkola_klt_slot7_hold,cell_area_um2,7708.91
kokkola_klt_slot7_hold,core_area_um2,24249.5
kokkola_klt_slot7_hold,die_area_um2,25625.8
kokkola_klt_slot7_hold,excepted_endpoints,1520
kokkola_klt_slot7_hold,exceptions,6
kokkola_klt_slot7_hold,hold_slack_ns,0.004914
kokkola_klt_slot7_hold,max_delays_ns,7.083
kokkola_klt_slot7_hold,period_ns,0.833
kokkola_klt_slot7_hold,power_mw,50.556
kokkola_klt_slot7_hold,setup_slack_ns,0.025359
kokkola_klt_slot7_hold,synth_cells,39514
kokkola_klt_slot7_hold,timed_endpoints,46753
kokkola_klt_slot7_hold,wire_length_um,418490
kokkola_klt_spares,bench_cycles_per_feature,512
kokkola_klt_spares,bench_cycles_per_iteration,64
kokkola_klt_spares,cell_area_um2,8873.81
kokkola_klt_spares,core_area_um2,31644
kokkola_klt_spares,die_area_um2,33213.5
kokkola_klt_spares,excepted_endpoints,1618
kokkola_klt_spares,exceptions,6
kokkola_klt_spares,hold_slack_ns,0.00719
kokkola_klt_spares,max_delays_ns,7.083
kokkola_klt_spares,period_ns,0.833
kokkola_klt_spares,power_mw,74.7754
kokkola_klt_spares,setup_slack_ns,0.02353
kokkola_klt_spares,synth_cells,43261
kokkola_klt_spares,timed_endpoints,52822
kokkola_klt_spares,wire_length_um,482077
