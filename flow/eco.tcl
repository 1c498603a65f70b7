# post-route ECO: repair on extracted wires, then route what changed
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set flow_dir [file dirname [file normalize [info script]]]
file mkdir $results $reports
set_thread_count $::env(THREADS)

read_db $::env(ROUTED_ODB)
set block [ord::get_db_block]
source $flow_dir/checks.tcl
source $flow_dir/corners.tcl
source $flow_dir/near_loads.tcl
source $::env(PNR_HOOKS)

# as in flow/route.tcl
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
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
# the clock nets keep the rule clock_double that the route stage gave them
if {[$block findNonDefaultRule clock_double] eq "NULL"} {
  fail "eco: the routed database has no rule clock_double for the clock nets"
}

proc extract {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# setup and hold at both corners, slew and load violations
proc figures {stage} {
  set figures {}
  foreach corner {slow fast} {
    set line [format "setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    puts "timing $stage $corner: $line"
    lappend figures "$corner $line"
  }
  set line "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
  puts "electrical $stage: $line"
  lappend figures $line
  return $figures
}

# each instance's master and place, each net's wire
proc cells {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}
proc wires {} {
  set wires [dict create]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set box [$wire getBBox]
      dict set wires [$net getName] [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $wires
}

# before
extract $results/mfe_eco_before.spef
set before [figures routed]
set cells_before [cells]
set wires_before [wires]

# route what changed; a pin of an untouched net that the new cells leave
# without access (DRT-1231) has that net's wire taken off, then all is
# routed again
proc route_changes {} {
  set cleared {}
  while {[catch {detailed_route -output_drc $::reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1} message]} {
    if {![regexp {Pin (\S+) does not have access point} $message -> pin]} {
      fail "eco: detailed route: $message"
    }
    set iterm [$::block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL" ||
        [llength $cleared] >= 20} {
      fail "eco: detailed route: $message (nets cleared so far: $cleared)"
    }
    set net [$iterm getNet]
    puts "eco: $pin has no access point, so the wire of [$net getName] is taken off"
    lappend cleared [$net getName]
    odb::dbWire_destroy [$net getWire]
  }
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    write_db $::results/mfe_eco_failed.odb
    fail "eco: detailed route: $violations violations left, listed in $::reports/eco_drc.rpt"
  }
  return $cleared
}

# repairs, with the margins of the repair on global routes
set start [clock seconds]
set_repair_area_price $::env(ECO_AREA_PRICE)
global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)

# the setup repair hangs near loads on far repeaters again, so they are
# pulled back as in flow/route.tcl. The repair after a pull rebuffers other
# nets of the same buses (run 022), so the pull is repeated up to three
# times, and every net that took loads is held in the later passes too.
set held {}
if {$::env(PULL_NEAR_LOADS)} {
  for {set pass 1} {$pass <= 3} {incr pass} {
    set pulled [pull_near_loads $reports/near_loads_$pass.log]
    if {$pulled eq {}} {
      break
    }
    lappend held {*}$pulled
    repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
    hold_nets $held 1
    repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
    hold_nets $held 0
    detailed_placement
  }
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# the setup repair's buffers are sized for delay, not slew, and left long
# nets over the slew limit (run 022), so slew and load are repaired last
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental
if {$::env(PULL_NEAR_LOADS)} {
  puts "near loads: [llength [detoured_loads]] left after repair"
}
puts "time: repairs [expr {[clock seconds] - $start}] s"

set start [clock seconds]
set changed [expr {[cells] ne $cells_before}]
if {!$changed} {
  detailed_route -check_only -output_drc $reports/eco_drc.rpt
  set routing "skipped, since the repairs changed nothing; the router's check of the wires found [detailed_route_num_drvs] violations"
} else {
  set cleared [route_changes]
  set routing "incremental"
}
puts "time: detailed route [expr {[clock seconds] - $start}] s"
extract $results/mfe_eco.spef
set after [figures eco]

# later rounds
# the router takes some of the repair's new nets around the crowded rows
# beside the bank array, at twice the pins' distance, which cost 27 ps of
# setup slack on two weak inverters. While setup fails at SS, it is
# repaired once more on the extracted wires, with the nets that took near
# loads held, and the changes are routed, up to two more times.
set rounds 1
while {$changed && $rounds < 3 && [worst_slack -max -corner slow] < 0} {
  incr rounds
  set start [clock seconds]
  global_route -start_incremental
  hold_nets $held 1
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
  hold_nets $held 0
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  if {$::env(PULL_NEAR_LOADS)} {
    puts "near loads: [llength [detoured_loads]] left after round $rounds"
  }
  lappend cleared {*}[route_changes]
  puts "time: round $rounds [expr {[clock seconds] - $start}] s"
  extract $results/mfe_eco.spef
  set after [figures "eco round $rounds"]
}
if {$changed} {
  append routing " in $rounds rounds"
  if {[llength $cleared] > 0} {
    append routing ", and the wires of [llength $cleared] nets taken off for DRT-1231: [join $cleared {, }]"
  }
}
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  fail "eco: detailed route: $violations violations left, listed in $reports/eco_drc.rpt"
}
global_connect

set cells_after [cells]
set added {}
set buffers 0
set resized 0
set moved 0
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend added $name
    if {[get_property [lindex [get_lib_cells [lindex $cell 0]] 0] is_buffer]} {
      incr buffers
    }
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $cell 0]} {
    incr resized
  } elseif {[dict get $cells_before $name] ne $cell} {
    incr moved
  }
}
set removed 0
dict for {name cell} $cells_before {
  if {![dict exists $cells_after $name]} {
    incr removed
  }
}

set wires_after [wires]
set rerouted 0
set new_nets 0
dict for {name wire} $wires_after {
  if {![dict exists $wires_before $name]} {
    incr new_nets
  } elseif {[dict get $wires_before $name] ne $wire} {
    incr rerouted
  }
}
set unwired [expr {[llength [$block getNets]] - [dict size $wires_after]}]

# after
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded > $reports/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded > $reports/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

set lines [list "eco on $::env(ROUTED_ODB)" \
  "instances: [dict size $cells_before] before, [dict size $cells_after] after" \
  "cells: [llength $added] added ($buffers buffers), $removed removed, $resized resized, $moved moved" \
  "routing: $routing" \
  "nets: $rerouted rewired, $new_nets new, $unwired without wire" \
  "router violations after: $violations"]
foreach line $before {
  lappend lines "before: $line"
}
foreach line $after {
  lappend lines "after: $line"
}
set file [open $reports/eco.rpt w]
puts $file [join $lines "\n"]
close $file
puts "eco report ($reports/eco.rpt):\n  [join $lines "\n  "]"

write_def $results/mfe_eco.def
write_db $results/mfe_eco.odb

exit
