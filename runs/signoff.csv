name,figure,value
eqc_aperture,bench_cycles_per_symbol,2
eqc_aperture,bench_idle_end_ns,8073.5
eqc_aperture,bench_idle_start_ns,3794.5
eqc_aperture,bench_steady_end_ns,13632.5
eqc_aperture,bench_steady_start_ns,706.5
eqc_aperture,cell_area_um2,5019.22
eqc_aperture,core_area_um2,10137.1
eqc_aperture,die_area_um2,11025.6
eqc_aperture,excepted_endpoints,0
eqc_aperture,exceptions,2
eqc_aperture,hold_slack_ns,0.009668
eqc_aperture,period_ns,1
eqc_aperture,power_mw,45.6414
eqc_aperture,setup_slack_ns,0.023313
eqc_aperture,synth_cells,28576
eqc_aperture,timed_endpoints,25956
eqc_aperture,wire_length_um,137622
eqc_aperture_g11,bench_cycles_per_symbol,2
eqc_aperture_g11,bench_idle_end_ns,7330.74
eqc_aperture_g11,bench_idle_start_ns,3445.41
eqc_aperture_g11,bench_steady_end_ns,12378.3
eqc_aperture_g11,bench_steady_start_ns,641.502
eqc_aperture_g11,cell_area_um2,5076.22
eqc_aperture_g11,core_area_um2,10137.1
eqc_aperture_g11,die_area_um2,11025.6
eqc_aperture_g11,excepted_endpoints,0
eqc_aperture_g11,exceptions,2
eqc_aperture_g11,hold_slack_ns,0.009641
eqc_aperture_g11,period_ns,0.908
eqc_aperture_g11,power_mw,49.8434
eqc_aperture_g11,setup_slack_ns,0.043759
eqc_aperture_g11,synth_cells,29000
eqc_aperture_g11,timed_endpoints,25956
eqc_aperture_g11,wire_length_um,134310
eqc_aperture_g11s,bench_cycles_per_symbol,2
eqc_aperture_g11s,bench_idle_end_ns,7330.74
eqc_aperture_g11s,bench_idle_start_ns,3445.41
eqc_aperture_g11s,bench_steady_end_ns,12378.3
eqc_aperture_g11s,bench_steady_start_ns,641.502
eqc_aperture_g11s,cell_area_um2,5124.9
eqc_aperture_g11s,core_area_um2,10137.1
eqc_aperture_g11s,die_area_um2,11025.6
eqc_aperture_g11s,excepted_endpoints,0
eqc_aperture_g11s,exceptions,2
eqc_aperture_g11s,hold_slack_ns,0.0089
eqc_aperture_g11s,period_ns,0.908
eqc_aperture_g11s,power_mw,49.8409
eqc_aperture_g11s,setup_slack_ns,0.041707
eqc_aperture_g11s,synth_cells,29000
eqc_aperture_g11s,timed_endpoints,26052
eqc_aperture_g11s,wire_length_um,125041
eqc_top,bench_cycles_per_symbol,2
eqc_top,bench_idle_end_ns,8073.5
eqc_top,bench_idle_start_ns,3794.5
eqc_top,bench_steady_end_ns,13632.5
eqc_top,bench_steady_start_ns,706.5
eqc_top,cell_area_um2,7906.89
eqc_top,core_area_um2,113408
eqc_top,die_area_um2,114988
eqc_top,excepted_endpoints,1599
eqc_top,exceptions,11
eqc_top,hold_slack_ns,0.009711
eqc_top,max_delays_ns,1
eqc_top,period_ns,1
eqc_top,power_mw,401.097
eqc_top,setup_slack_ns,0.044206
eqc_top,synth_cells,45362
eqc_top,timed_endpoints,38957
eqc_top,wire_length_um,327382
eqc_top_e1,bench_cycles_per_symbol,2
eqc_top_e1,bench_idle_end_ns,8073.5
eqc_top_e1,bench_idle_start_ns,3794.5
eqc_top_e1,bench_steady_end_ns,13632.5
eqc_top_e1,bench_steady_start_ns,706.5
eqc_top_e1,cell_area_um2,7951.49
eqc_top_e1,core_area_um2,113408
eqc_top_e1,die_area_um2,114988
eqc_top_e1,excepted_endpoints,1807
eqc_top_e1,exceptions,11
eqc_top_e1,hold_slack_ns,0.010147
eqc_top_e1,max_delays_ns,1
eqc_top_e1,period_ns,1
eqc_top_e1,power_mw,401.245
eqc_top_e1,setup_slack_ns,0.044102
eqc_top_e1,synth_cells,45658
eqc_top_e1,timed_endpoints,39185
eqc_top_e1,wire_length_um,338007
eqc_top_g11,bench_cycles_per_symbol,2
eqc_top_g11,bench_idle_end_ns,7330.74
eqc_top_g11,bench_idle_start_ns,3445.41
eqc_top_g11,bench_steady_end_ns,12378.3
eqc_top_g11,bench_steady_start_ns,641.502
eqc_top_g11,cell_area_um2,8091.11
eqc_top_g11,core_area_um2,113408
eqc_top_g11,die_area_um2,114988
eqc_top_g11,excepted_endpoints,1807
eqc_top_g11,exceptions,11
eqc_top_g11,hold_slack_ns,0.009011
eqc_top_g11,max_delays_ns,0.908
eqc_top_g11,period_ns,0.908
eqc_top_g11,power_mw,438.698
eqc_top_g11,setup_slack_ns,0.021483
eqc_top_g11,synth_cells,46466
eqc_top_g11,timed_endpoints,39185
eqc_top_g11,wire_length_um,321958
eqc_top_g11s,bench_cycles_per_symbol,2
eqc_top_g11s,bench_idle_end_ns,7330.74
eqc_top_g11s,bench_idle_start_ns,3445.41
eqc_top_g11s,bench_steady_end_ns,12378.3
eqc_top_g11s,bench_steady_start_ns,641.502
eqc_top_g11s,cell_area_um2,8206.13
eqc_top_g11s,core_area_um2,113408
eqc_top_g11s,die_area_um2,114988
eqc_top_g11s,excepted_endpoints,1807
eqc_top_g11s,exceptions,11
eqc_top_g11s,hold_slack_ns,0.009769
eqc_top_g11s,max_delays_ns,0.908
eqc_top_g11s,period_ns,0.908
eqc_top_g11s,power_mw,438.927
eqc_top_g11s,setup_slack_ns,0.033893
eqc_top_g11s,synth_cells,46466
eqc_top_g11s,timed_endpoints,39345
eqc_top_g11s,wire_length_um,310710
eqc_top_g11s_e2,bench_cycles_per_symbol,2
eqc_top_g11s_e2,bench_idle_end_ns,7330.74
eqc_top_g11s_e2,bench_idle_start_ns,3445.41
eqc_top_g11s_e2,bench_steady_end_ns,12378.3
eqc_top_g11s_e2,bench_steady_start_ns,641.502
eqc_top_g11s_e2,cell_area_um2,8206.13
eqc_top_g11s_e2,core_area_um2,113408
eqc_top_g11s_e2,die_area_um2,114988
eqc_top_g11s_e2,excepted_endpoints,1815
eqc_top_g11s_e2,exceptions,11
eqc_top_g11s_e2,hold_slack_ns,0.009769
eqc_top_g11s_e2,max_delays_ns,0.908
eqc_top_g11s_e2,period_ns,0.908
eqc_top_g11s_e2,power_mw,438.927
eqc_top_g11s_e2,setup_slack_ns,0.033893
eqc_top_g11s_e2,synth_cells,46994
eqc_top_g11s_e2,timed_endpoints,39349
eqc_top_g11s_e2,wire_length_um,310882
eqc_top_r3,bench_cycles_per_symbol,2
eqc_top_r3,bench_idle_end_ns,7330.74
eqc_top_r3,bench_idle_start_ns,3445.41
eqc_top_r3,bench_steady_end_ns,12378.3
eqc_top_r3,bench_steady_start_ns,641.502
eqc_top_r3,cell_area_um2,8192.69
eqc_top_r3,core_area_um2,113408
eqc_top_r3,die_area_um2,114988
eqc_top_r3,excepted_endpoints,1813
eqc_top_r3,exceptions,11
eqc_top_r3,hold_slack_ns,0.009302
eqc_top_r3,max_delays_ns,0.908
eqc_top_r3,period_ns,0.908
eqc_top_r3,power_mw,439.2
eqc_top_r3,setup_slack_ns,0.029472
eqc_top_r3,synth_cells,46380
eqc_top_r3,timed_endpoints,39354
eqc_top_r3,wire_length_um,318737
