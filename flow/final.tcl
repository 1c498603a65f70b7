set results $::env(RESULTS_DIR)
set flow_dir [file dirname [file normalize [info script]]]
file mkdir $results

read_db $::env(ECO_ODB)
source $flow_dir/checks.tcl

# fill
# plain fillers only, since decap cells put in after routing can break
# the spacing to the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_macros
check_supplies

write_db $results/mfe_final.odb
write_def $results/mfe.def
write_verilog $results/mfe.v

exit
