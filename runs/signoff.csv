name,figure,value
mallee_dsf,bench_subset_cycles,11520
mallee_dsf,bench_underruns,0
mallee_dsf,cell_area_um2,836614
mallee_dsf,core_area_um2,5.25817e+06
mallee_dsf,die_area_um2,9.324e+06
mallee_dsf,excepted_endpoints,577
mallee_dsf,exceptions,22
mallee_dsf,hold_slack_ns,0.140293
mallee_dsf,max_delays_ns,10
mallee_dsf,period_ns,10
mallee_dsf,power_mw,102.475
mallee_dsf,setup_slack_ns,1.35665
mallee_dsf,synth_cells,25861
mallee_dsf,timed_endpoints,59895
mallee_dsf,wire_length_um,3.32595e+06
mallee_dsf_fault_mask,bench_subset_cycles,11520
mallee_dsf_fault_mask,bench_underruns,0
mallee_dsf_fault_mask,cell_area_um2,837004
mallee_dsf_fault_mask,core_area_um2,5.25817e+06
mallee_dsf_fault_mask,die_area_um2,9.324e+06
mallee_dsf_fault_mask,excepted_endpoints,577
mallee_dsf_fault_mask,exceptions,22
mallee_dsf_fault_mask,hold_slack_ns,0.140293
mallee_dsf_fault_mask,max_delays_ns,10
mallee_dsf_fault_mask,period_ns,10
mallee_dsf_fault_mask,power_mw,102.477
mallee_dsf_fault_mask,setup_slack_ns,1.35665
mallee_dsf_fault_mask,synth_cells,25903
mallee_dsf_fault_mask,timed_endpoints,59913
mallee_dsf_fault_mask,wire_length_um,3.32741e+06
mallee_dsf_125,bench_subset_cycles,11520
mallee_dsf_125,bench_underruns,0
mallee_dsf_125,cell_area_um2,839755
mallee_dsf_125,core_area_um2,5.25817e+06
mallee_dsf_125,die_area_um2,9.324e+06
mallee_dsf_125,excepted_endpoints,577
mallee_dsf_125,exceptions,22
mallee_dsf_125,hold_slack_ns,0.139473
mallee_dsf_125,max_delays_ns,8
mallee_dsf_125,period_ns,8
mallee_dsf_125,power_mw,128.565
mallee_dsf_125,setup_slack_ns,0.32619
mallee_dsf_125,synth_cells,25914
mallee_dsf_125,timed_endpoints,59958
mallee_dsf_125,wire_length_um,3.30581e+06
mallee_dsf_125_lp,bench_subset_cycles,11520
mallee_dsf_125_lp,bench_underruns,0
mallee_dsf_125_lp,cell_area_um2,838088
mallee_dsf_125_lp,core_area_um2,5.25817e+06
mallee_dsf_125_lp,die_area_um2,9.324e+06
mallee_dsf_125_lp,excepted_endpoints,580
mallee_dsf_125_lp,exceptions,22
mallee_dsf_125_lp,hold_slack_ns,0.138766
mallee_dsf_125_lp,max_delays_ns,8
mallee_dsf_125_lp,period_ns,8
mallee_dsf_125_lp,power_mw,116.962
mallee_dsf_125_lp,setup_slack_ns,0.232475
mallee_dsf_125_lp,synth_cells,24695
mallee_dsf_125_lp,timed_endpoints,60357
mallee_dsf_125_lp,wire_length_um,3.31374e+06
mallee_dsf_125_bist,bench_bist_end_ns,1.91434e+06
mallee_dsf_125_bist,bench_bist_start_ns,1.75032e+06
mallee_dsf_125_bist,bench_subset_cycles,11520
mallee_dsf_125_bist,bench_underruns,0
mallee_dsf_125_bist,cell_area_um2,873331
mallee_dsf_125_bist,core_area_um2,5.25817e+06
mallee_dsf_125_bist,die_area_um2,9.324e+06
mallee_dsf_125_bist,excepted_endpoints,613
mallee_dsf_125_bist,exceptions,22
mallee_dsf_125_bist,hold_slack_ns,0.13051
mallee_dsf_125_bist,max_delays_ns,8
mallee_dsf_125_bist,period_ns,8
mallee_dsf_125_bist,power_mw,117.807
mallee_dsf_125_bist,setup_slack_ns,0.363368
mallee_dsf_125_bist,synth_cells,25856
mallee_dsf_125_bist,timed_endpoints,64398
mallee_dsf_125_bist,wire_length_um,3.56937e+06
