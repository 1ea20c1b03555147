name,figure,value
vdec,bench_line_cycles,999
vdec,bench_release_latency_cycles,26
vdec,cell_area_um2,346081
vdec,core_area_um2,5.70625e+06
vdec,die_area_um2,5.9978e+06
vdec,excepted_endpoints,832
vdec,exceptions,15
vdec,hold_slack_ns,0.134314
vdec,max_delays_ns,13.333
vdec,period_ns,13.333
vdec,power_mw,104.553
vdec,setup_slack_ns,2.05851
vdec,synth_cells,18907
vdec,timed_endpoints,40254
vdec,wire_length_um,2.47339e+06
vdec_eco,bench_line_cycles,999
vdec_eco,bench_release_latency_cycles,26
vdec_eco,cell_area_um2,348667
vdec_eco,core_area_um2,5.70625e+06
vdec_eco,die_area_um2,5.9978e+06
vdec_eco,excepted_endpoints,988
vdec_eco,exceptions,15
vdec_eco,hold_slack_ns,0.132059
vdec_eco,max_delays_ns,13.333
vdec_eco,period_ns,13.333
vdec_eco,power_mw,104.665
vdec_eco,setup_slack_ns,0.895968
vdec_eco,synth_cells,19008
vdec_eco,timed_endpoints,40310
vdec_eco,wire_length_um,2.52265e+06
vdec_f90,bench_line_cycles,999
vdec_f90,bench_release_latency_cycles,26
vdec_f90,cell_area_um2,347157
vdec_f90,core_area_um2,5.70625e+06
vdec_f90,die_area_um2,5.9978e+06
vdec_f90,excepted_endpoints,984
vdec_f90,exceptions,15
vdec_f90,hold_slack_ns,0.137844
vdec_f90,max_delays_ns,11.111
vdec_f90,period_ns,11.111
vdec_f90,power_mw,82.8381
vdec_f90,setup_slack_ns,1.27823
vdec_f90,synth_cells,19172
vdec_f90,timed_endpoints,40455
vdec_f90,wire_length_um,2.71734e+06
vdec_fix,bench_line_cycles,999
vdec_fix,bench_release_latency_cycles,26
vdec_fix,cell_area_um2,345695
vdec_fix,core_area_um2,5.70625e+06
vdec_fix,die_area_um2,5.9978e+06
vdec_fix,excepted_endpoints,986
vdec_fix,exceptions,15
vdec_fix,hold_slack_ns,0.13675
vdec_fix,max_delays_ns,13.333
vdec_fix,period_ns,13.333
vdec_fix,power_mw,68.4089
vdec_fix,setup_slack_ns,1.18315
vdec_fix,synth_cells,19720
vdec_fix,timed_endpoints,38288
vdec_fix,wire_length_um,2.52218e+06
vdec_irq,bench_line_cycles,999
vdec_irq,bench_release_latency_cycles,26
vdec_irq,cell_area_um2,357492
vdec_irq,core_area_um2,5.70625e+06
vdec_irq,die_area_um2,5.9978e+06
vdec_irq,excepted_endpoints,988
vdec_irq,exceptions,15
vdec_irq,hold_slack_ns,0.101623
vdec_irq,max_delays_ns,13.333
vdec_irq,period_ns,13.333
vdec_irq,power_mw,76.2635
vdec_irq,setup_slack_ns,0.884311
vdec_irq,synth_cells,18776
vdec_irq,timed_endpoints,40341
vdec_irq,wire_length_um,2.52676e+06
vdec_lp,bench_line_cycles,999
vdec_lp,bench_release_latency_cycles,26
vdec_lp,cell_area_um2,348761
vdec_lp,core_area_um2,5.70625e+06
vdec_lp,die_area_um2,5.9978e+06
vdec_lp,excepted_endpoints,988
vdec_lp,exceptions,15
vdec_lp,hold_slack_ns,0.132063
vdec_lp,max_delays_ns,13.333
vdec_lp,period_ns,13.333
vdec_lp,power_mw,76.2436
vdec_lp,setup_slack_ns,0.895859
vdec_lp,synth_cells,18878
vdec_lp,timed_endpoints,40334
vdec_lp,wire_length_um,2.52022e+06
vdec_pwr,bench_line_cycles,999
vdec_pwr,bench_release_latency_cycles,26
vdec_pwr,cell_area_um2,336384
vdec_pwr,core_area_um2,5.70625e+06
vdec_pwr,die_area_um2,5.9978e+06
vdec_pwr,excepted_endpoints,984
vdec_pwr,exceptions,15
vdec_pwr,hold_slack_ns,0.114896
vdec_pwr,max_delays_ns,13.333
vdec_pwr,period_ns,13.333
vdec_pwr,power_mw,69.6142
vdec_pwr,setup_slack_ns,1.78885
vdec_pwr,synth_cells,18863
vdec_pwr,timed_endpoints,38264
vdec_pwr,wire_length_um,2.46336e+06
vdec_sp,bench_line_cycles,999
vdec_sp,bench_release_latency_cycles,26
vdec_sp,cell_area_um2,357492
vdec_sp,core_area_um2,5.70625e+06
vdec_sp,die_area_um2,5.9978e+06
vdec_sp,excepted_endpoints,988
vdec_sp,exceptions,15
vdec_sp,hold_slack_ns,0.131833
vdec_sp,max_delays_ns,13.333
vdec_sp,period_ns,13.333
vdec_sp,power_mw,76.2495
vdec_sp,setup_slack_ns,0.888026
vdec_sp,synth_cells,18878
vdec_sp,timed_endpoints,40334
vdec_sp,wire_length_um,2.52485e+06
vdec_sp_trial,bench_line_cycles,999
vdec_sp_trial,bench_release_latency_cycles,26
vdec_sp_trial,cell_area_um2,357492
vdec_sp_trial,core_area_um2,5.70625e+06
vdec_sp_trial,die_area_um2,5.9978e+06
vdec_sp_trial,excepted_endpoints,988
vdec_sp_trial,exceptions,15
vdec_sp_trial,hold_slack_ns,0.08642
vdec_sp_trial,max_delays_ns,13.333
vdec_sp_trial,period_ns,13.333
vdec_sp_trial,power_mw,76.2505
vdec_sp_trial,setup_slack_ns,0.883873
vdec_sp_trial,synth_cells,18878
vdec_sp_trial,timed_endpoints,40341
vdec_sp_trial,wire_length_um,2.52538e+06
