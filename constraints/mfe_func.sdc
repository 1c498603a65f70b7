source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift is timed in the scan mode, so the shift enable is held low here
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so they carry a wider derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x28}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers once the tree is built
set outside [at_mean_arrival clk]

# access radios
set access_inputs [get_ports -filter "direction == input" {s0_axis_* m0_axis_* s1_axis_* m1_axis_*}]
set access_outputs [get_ports -filter "direction == output" {s0_axis_* m0_axis_* s1_axis_* m1_axis_*}]
set_input_delay {*}$outside -max 450 $access_inputs
set_input_delay {*}$outside -min 0 $access_inputs
set_output_delay {*}$outside -max 450 $access_outputs
set_output_delay {*}$outside -min 0 $access_outputs

# backhaul radio
set backhaul_inputs [get_ports -filter "direction == input" {s2_axis_* m2_axis_*}]
set backhaul_outputs [get_ports -filter "direction == output" {s2_axis_* m2_axis_*}]
set_input_delay {*}$outside -max 650 $backhaul_inputs
set_input_delay {*}$outside -min 0 $backhaul_inputs
set_output_delay {*}$outside -max 650 $backhaul_outputs
set_output_delay {*}$outside -min 0 $backhaul_outputs

# host
set host_inputs [get_ports -filter "direction == input" {s3_axis_* m3_axis_*}]
set host_outputs [get_ports -filter "direction == output" {s3_axis_* m3_axis_*}]
set_input_delay {*}$outside -max 400 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 400 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# register port, reset and scan
set control_inputs [get_ports -filter "direction == input" {reg_* rst_n scan_*}]
set control_outputs [get_ports -filter "direction == output" {reg_* scan_*}]
set_input_delay {*}$outside -max 500 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 500 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs
