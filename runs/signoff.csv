name,figure,value
rvc_slice,bench_first_pixel_cycles,16
rvc_slice,bench_line_cycles,1024
rvc_slice,cell_area_um2,530381
rvc_slice,core_area_um2,7.88673e+06
rvc_slice,die_area_um2,8.00665e+06
rvc_slice,excepted_endpoints,10463
rvc_slice,exceptions,15
rvc_slice,hold_slack_ns,0.047154
rvc_slice,max_delays_ns,53.333
rvc_slice,period_ns,13.333
rvc_slice,power_mw,134.089
rvc_slice,setup_slack_ns,0.980371
rvc_slice,synth_cells,48772
rvc_slice,timed_endpoints,39890
rvc_slice,wire_length_um,2.91403e+06
