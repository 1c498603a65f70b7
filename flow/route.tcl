set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set flow_dir [file dirname [file normalize [info script]]]
file mkdir $results $reports
set_thread_count $::env(THREADS)

read_db $::env(CTS_ODB)
set block [ord::get_db_block]
source $flow_dir/checks.tcl
source $flow_dir/corners.tcl
source $flow_dir/near_loads.tcl
source $flow_dir/bus_layers.tcl
source $::env(PNR_HOOKS)

# the timing graph is built ahead of the constraints, so that warnings of
# the libraries stay out of the constraints' log
worst_slack -max

set ::clock_tree_built 1
read_constraints $::env(SDC) $reports/sdc.log
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# scan shift paths, as after the tree
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

proc timing_summary {stage} {
  foreach corner {slow fast} {
    puts [format "timing %s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

# clock wires at twice the spacing
# a doubled width is not kept on ASAP7, whose cuts must be as wide as the
# metal above them, so the rule widens the spacing alone.
create_ndr -name clock_double -spacing *2
assign_ndr -ndr clock_double -all_clocks

keep_buses_up

# global route
set start [clock seconds]
set lines [run_logged $reports/global_route.log {
  global_route -guide_file $results/route.guide -congestion_report_file $reports/congestion.rpt \
    -congestion_iterations 100 -allow_congestion -verbose
}]
puts "time: global route [expr {[clock seconds] - $start}] s"
write_db $results/5_1_global.odb

# overflow from the last row of the router's congestion table
set overflow ""
foreach line $lines {
  regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> overflow
}
if {$overflow eq ""} {
  fail "global route: no congestion table in $reports/global_route.log"
}
puts "global route: overflow $overflow tracks (table in $reports/global_route.log, places in $reports/congestion.rpt)"
if {$overflow > 0} {
  write_def $results/5_1_global.def
  fail "global route: overflow of $overflow tracks, so detailed routing is not run"
}

estimate_parasitics -global_routing
timing_summary "global route"

# repair on global routes
set start [clock seconds]
global_route -start_incremental
# slew and load on global routes: long nets of the first route exceed the
# 320 ps slew limit once extracted, so the limits are met with a margin
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)

# near loads go back to their driver's side. The nets that took them are
# held while setup is repaired again, since the repair would otherwise
# rebuffer them and hang the same loads back on the far repeaters.
if {$::env(PULL_NEAR_LOADS)} {
  set pulled [pull_near_loads $reports/near_loads.log]
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
  hold_nets $pulled 1
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
  hold_nets $pulled 0
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
timing_summary "global route repaired"
puts "near loads: [llength [detoured_loads]] left after repair"

# the repaired routes, for the bus plan's estimate
write_guides $results/route_repaired.guide
write_def $results/5_2_repaired.def
puts "time: repair on global routes [expr {[clock seconds] - $start}] s"
write_db $results/5_2_repaired.odb

# detailed route
set start [clock seconds]
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
puts "time: detailed route [expr {[clock seconds] - $start}] s"
set violations [detailed_route_num_drvs]
global_connect
write_db $results/mfe_routed.odb
write_def $results/mfe_routed.def
if {$violations > 0} {
  fail "detailed route: $violations violations left, listed in $reports/route_drc.rpt"
}
puts "detailed route: no violations"

# timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/mfe_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/mfe_routed.spef
}
timing_summary routed
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded > $reports/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_wire_length -summary > $reports/wire_length.rpt

exit
