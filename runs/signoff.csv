name,figure,value
mvu,bench_cmac_per_cycle,8
mvu,cell_area_um2,3489.31
mvu,core_area_um2,77827.3
mvu,die_area_um2,77827.3
mvu,excepted_endpoints,40
mvu,exceptions,8
mvu,hold_slack_ns,0.006088
mvu,max_delays_ns,1.25
mvu,period_ns,1.25
mvu,power_mw,174.914
mvu,setup_slack_ns,0.01525
mvu,synth_cells,18278
mvu,timed_endpoints,21022
mvu,wire_length_um,710335
mvu_slice,bench_cmac_per_cycle,8
mvu_slice,cell_area_um2,4481.64
mvu_slice,core_area_um2,14498.8
mvu_slice,die_area_um2,14657.4
mvu_slice,excepted_endpoints,0
mvu_slice,exceptions,4
mvu_slice,hold_slack_ns,0.00862
mvu_slice,period_ns,1.25
mvu_slice,power_mw,34.2673
mvu_slice,setup_slack_ns,0.046692
mvu_slice,synth_cells,32790
mvu_slice,timed_endpoints,15674
mvu_slice,wire_length_um,265098
