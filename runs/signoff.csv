name,figure,value
bloedite_pkt,bench_link_mbps,1920.08
bloedite_pkt,bench_samples_msps,320.013
bloedite_pkt,bench_workload_end_ns,112341
bloedite_pkt,bench_workload_start_ns,42344.1
bloedite_pkt,cell_area_um2,1.37481e+06
bloedite_pkt,core_area_um2,3.81877e+06
bloedite_pkt,die_area_um2,3.91833e+06
bloedite_pkt,excepted_endpoints,25596
bloedite_pkt,exceptions,14
bloedite_pkt,hold_slack_ns,0.065115
bloedite_pkt,max_delays_ns,98.333
bloedite_pkt,period_ns,8.333
bloedite_pkt,power_mw,109.018
bloedite_pkt,setup_slack_ns,0.856057
bloedite_pkt,synth_cells,53609
bloedite_pkt,timed_endpoints,78267
bloedite_pkt,wire_length_um,3.89026e+06
bloedite_pkt_b,bench_link_mbps,1920.08
bloedite_pkt_b,bench_samples_msps,320.013
bloedite_pkt_b,bench_workload_end_ns,112341
bloedite_pkt_b,bench_workload_start_ns,42344.1
bloedite_pkt_b,cell_area_um2,1.37481e+06
bloedite_pkt_b,core_area_um2,3.81877e+06
bloedite_pkt_b,die_area_um2,3.91833e+06
bloedite_pkt_b,excepted_endpoints,25642
bloedite_pkt_b,exceptions,14
bloedite_pkt_b,hold_slack_ns,0.065624
bloedite_pkt_b,max_delays_ns,98.333
bloedite_pkt_b,period_ns,8.333
bloedite_pkt_b,power_mw,109.072
bloedite_pkt_b,setup_slack_ns,0.856058
bloedite_pkt_b,synth_cells,53914
bloedite_pkt_b,timed_endpoints,78359
bloedite_pkt_b,wire_length_um,3.99e+06
bloedite_pkt_hs,bench_link_mbps,2400.24
bloedite_pkt_hs,bench_samples_msps,400.04
bloedite_pkt_hs,bench_workload_end_ns,93114
bloedite_pkt_hs,bench_workload_start_ns,37119.6
bloedite_pkt_hs,cell_area_um2,1.34311e+06
bloedite_pkt_hs,core_area_um2,3.64137e+06
bloedite_pkt_hs,die_area_um2,3.73866e+06
bloedite_pkt_hs,excepted_endpoints,26200
bloedite_pkt_hs,exceptions,16
bloedite_pkt_hs,hold_slack_ns,0.0346
bloedite_pkt_hs,max_delays_ns,96.666
bloedite_pkt_hs,multicycles,3
bloedite_pkt_hs,period_ns,6.666
bloedite_pkt_hs,power_mw,69.9755
bloedite_pkt_hs,setup_slack_ns,0.362326
bloedite_pkt_hs,synth_cells,44423
bloedite_pkt_hs,timed_endpoints,79139
bloedite_pkt_hs,wire_length_um,3.8784e+06
bloedite_pkt_lp,bench_link_mbps,1920.08
bloedite_pkt_lp,bench_samples_msps,320.013
bloedite_pkt_lp,bench_workload_end_ns,112341
bloedite_pkt_lp,bench_workload_start_ns,42344.1
bloedite_pkt_lp,cell_area_um2,1.3245e+06
bloedite_pkt_lp,core_area_um2,3.63792e+06
bloedite_pkt_lp,die_area_um2,3.73514e+06
bloedite_pkt_lp,excepted_endpoints,25644
bloedite_pkt_lp,exceptions,14
bloedite_pkt_lp,hold_slack_ns,0.06955
bloedite_pkt_lp,max_delays_ns,98.333
bloedite_pkt_lp,period_ns,8.333
bloedite_pkt_lp,power_mw,55.0523
bloedite_pkt_lp,setup_slack_ns,0.631624
bloedite_pkt_lp,synth_cells,44303
bloedite_pkt_lp,timed_endpoints,79009
bloedite_pkt_lp,wire_length_um,3.90518e+06
bloedite_pkt_lp_c,bench_link_mbps,1920.08
bloedite_pkt_lp_c,bench_samples_msps,320.013
bloedite_pkt_lp_c,bench_workload_end_ns,112341
bloedite_pkt_lp_c,bench_workload_start_ns,42344.1
bloedite_pkt_lp_c,cell_area_um2,1.3245e+06
bloedite_pkt_lp_c,core_area_um2,3.63792e+06
bloedite_pkt_lp_c,die_area_um2,3.73514e+06
bloedite_pkt_lp_c,excepted_endpoints,25644
bloedite_pkt_lp_c,exceptions,14
bloedite_pkt_lp_c,hold_slack_ns,0.06955
bloedite_pkt_lp_c,max_delays_ns,98.333
bloedite_pkt_lp_c,period_ns,8.333
bloedite_pkt_lp_c,power_mw,55.0603
bloedite_pkt_lp_c,setup_slack_ns,0.631624
bloedite_pkt_lp_c,synth_cells,44336
bloedite_pkt_lp_c,timed_endpoints,79009
bloedite_pkt_lp_c,wire_length_um,3.90515e+06
bloedite_pkt_sp,bench_link_mbps,1920.08
bloedite_pkt_sp,bench_samples_msps,320.013
bloedite_pkt_sp,bench_workload_end_ns,112341
bloedite_pkt_sp,bench_workload_start_ns,42344.1
bloedite_pkt_sp,cell_area_um2,1.3364e+06
bloedite_pkt_sp,core_area_um2,3.08505e+06
bloedite_pkt_sp,die_area_um2,3.17461e+06
bloedite_pkt_sp,excepted_endpoints,26234
bloedite_pkt_sp,exceptions,14
bloedite_pkt_sp,hold_slack_ns,0.05775
bloedite_pkt_sp,max_delays_ns,98.333
bloedite_pkt_sp,period_ns,8.333
bloedite_pkt_sp,power_mw,52.918
bloedite_pkt_sp,setup_slack_ns,0.790991
bloedite_pkt_sp,synth_cells,46590
bloedite_pkt_sp,timed_endpoints,80487
bloedite_pkt_sp,wire_length_um,3.59238e+06
