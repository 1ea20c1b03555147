name,figure,value
vdec,bench_line_cycles,999
vdec,bench_release_latency_cycles,26
vdec,cell_area_um2,343289
vdec,core_area_um2,5.70625e+06
vdec,die_area_um2,5.9978e+06
vdec,excepted_endpoints,830
vdec,exceptions,15
vdec,hold_slack_ns,0.124734
vdec,max_delays_ns,13.333
vdec,period_ns,13.333
vdec,power_mw,103.551
vdec,setup_slack_ns,1.89027
vdec,synth_cells,18907
vdec,timed_endpoints,40253
vdec,wire_length_um,2.4564e+06
