name,figure,value
ldt,bench_frame_loop_cycles,5088
ldt,bench_mbist_cycles,5163
ldt,bench_row_cycles,71.5
ldt,cell_area_um2,1.19978e+06
ldt,core_area_um2,3.45282e+06
ldt,die_area_um2,3.66122e+06
ldt,die_aspect_ratio,2
ldt,excepted_endpoints,412
ldt,exceptions,10
ldt,hold_slack_ns,0.059998
ldt,max_delays_ns,8.695
ldt,period_ns,8.695
ldt,power_mw,43.2177
ldt,setup_slack_ns,0.064155
ldt,synth_cells,56328
ldt,timed_endpoints,105975
ldt,wire_length_um,4.83891e+06
