name,figure,value
mallee_dsf,bench_subset_cycles,11520
mallee_dsf,bench_underruns,0
mallee_dsf,cell_area_um2,844407
mallee_dsf,core_area_um2,5.25817e+06
mallee_dsf,die_area_um2,9.324e+06
mallee_dsf,excepted_endpoints,583
mallee_dsf,exceptions,22
mallee_dsf,hold_slack_ns,0.133955
mallee_dsf,max_delays_ns,10
mallee_dsf,period_ns,10
mallee_dsf,power_mw,102.515
mallee_dsf,setup_slack_ns,1.17405
mallee_dsf,synth_cells,25875
mallee_dsf,timed_endpoints,59947
mallee_dsf,wire_length_um,3.36437e+06
mallee_dsf_fault_mask,bench_subset_cycles,11520
mallee_dsf_fault_mask,bench_underruns,0
mallee_dsf_fault_mask,cell_area_um2,844797
mallee_dsf_fault_mask,core_area_um2,5.25817e+06
mallee_dsf_fault_mask,die_area_um2,9.324e+06
mallee_dsf_fault_mask,excepted_endpoints,583
mallee_dsf_fault_mask,exceptions,22
mallee_dsf_fault_mask,hold_slack_ns,0.133955
mallee_dsf_fault_mask,max_delays_ns,10
mallee_dsf_fault_mask,period_ns,10
mallee_dsf_fault_mask,power_mw,102.518
mallee_dsf_fault_mask,setup_slack_ns,1.17405
mallee_dsf_fault_mask,synth_cells,25947
mallee_dsf_fault_mask,timed_endpoints,59965
mallee_dsf_fault_mask,wire_length_um,3.36593e+06
mallee_dsf_125,bench_subset_cycles,11520
mallee_dsf_125,bench_underruns,0
mallee_dsf_125,cell_area_um2,850725
mallee_dsf_125,core_area_um2,5.25817e+06
mallee_dsf_125,die_area_um2,9.324e+06
mallee_dsf_125,excepted_endpoints,583
mallee_dsf_125,exceptions,22
mallee_dsf_125,hold_slack_ns,0.140538
mallee_dsf_125,max_delays_ns,8
mallee_dsf_125,period_ns,8
mallee_dsf_125,power_mw,129.08
mallee_dsf_125,setup_slack_ns,0.243616
mallee_dsf_125,synth_cells,25873
mallee_dsf_125,timed_endpoints,60010
mallee_dsf_125,wire_length_um,3.29891e+06
mallee_dsf_125_lp,bench_subset_cycles,11520
mallee_dsf_125_lp,bench_underruns,0
mallee_dsf_125_lp,cell_area_um2,844298
mallee_dsf_125_lp,core_area_um2,5.25817e+06
mallee_dsf_125_lp,die_area_um2,9.324e+06
mallee_dsf_125_lp,excepted_endpoints,583
mallee_dsf_125_lp,exceptions,22
mallee_dsf_125_lp,hold_slack_ns,0.134483
mallee_dsf_125_lp,max_delays_ns,8
mallee_dsf_125_lp,period_ns,8
mallee_dsf_125_lp,power_mw,117.452
mallee_dsf_125_lp,setup_slack_ns,0.297345
mallee_dsf_125_lp,synth_cells,24641
mallee_dsf_125_lp,timed_endpoints,60406
mallee_dsf_125_lp,wire_length_um,3.33882e+06
mallee_dsf_125_bist,bench_bist_end_ns,1.91434e+06
mallee_dsf_125_bist,bench_bist_start_ns,1.75032e+06
mallee_dsf_125_bist,bench_subset_cycles,11520
mallee_dsf_125_bist,bench_underruns,0
mallee_dsf_125_bist,cell_area_um2,872429
mallee_dsf_125_bist,core_area_um2,5.25817e+06
mallee_dsf_125_bist,die_area_um2,9.324e+06
mallee_dsf_125_bist,excepted_endpoints,619
mallee_dsf_125_bist,exceptions,22
mallee_dsf_125_bist,hold_slack_ns,0.1144
mallee_dsf_125_bist,max_delays_ns,8
mallee_dsf_125_bist,period_ns,8
mallee_dsf_125_bist,power_mw,118.226
mallee_dsf_125_bist,setup_slack_ns,0.138307
mallee_dsf_125_bist,synth_cells,25846
mallee_dsf_125_bist,timed_endpoints,64453
mallee_dsf_125_bist,wire_length_um,3.56071e+06
