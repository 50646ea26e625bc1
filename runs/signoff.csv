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
