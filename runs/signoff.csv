name,figure,value
rvc_slice,bench_first_pixel_cycles,16
rvc_slice,bench_line_cycles,1024
rvc_slice,cell_area_um2,531930
rvc_slice,core_area_um2,7.88673e+06
rvc_slice,die_area_um2,8.00665e+06
rvc_slice,excepted_endpoints,10443
rvc_slice,exceptions,15
rvc_slice,hold_slack_ns,0.044625
rvc_slice,max_delays_ns,53.333
rvc_slice,period_ns,13.333
rvc_slice,power_mw,134.701
rvc_slice,setup_slack_ns,0.610541
rvc_slice,synth_cells,48820
rvc_slice,timed_endpoints,39872
rvc_slice,wire_length_um,2.92753e+06
