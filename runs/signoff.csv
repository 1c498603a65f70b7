name,figure,value
mfe,bench_cut_through_cycles,17
mfe,bench_line_rate_pct,100
mfe,cell_area_um2,24405.9
mfe,core_area_um2,64967.5
mfe,die_area_um2,67235.5
mfe,excepted_endpoints,0
mfe,exceptions,2
mfe,hold_slack_ns,0.011741
mfe,period_ns,1
mfe,power_mw,216.676
mfe,setup_slack_ns,0.008962
mfe,synth_cells,140359
mfe,timed_endpoints,112507
mfe,wire_length_um,1.89728e+06
