name,figure,value
mfe,bench_cut_through_cycles,17
mfe,bench_line_rate_pct,99.78
mfe,cell_area_um2,22853.1
mfe,core_area_um2,64967.5
mfe,die_area_um2,67235.5
mfe,excepted_endpoints,0
mfe,exceptions,2
mfe,hold_slack_ns,0.011994
mfe,period_ns,1
mfe,power_mw,213.158
mfe,setup_slack_ns,0.016717
mfe,synth_cells,134013
mfe,timed_endpoints,104283
mfe,wire_length_um,1.82343e+06
