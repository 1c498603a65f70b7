set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set flow_dir [file dirname [file normalize [info script]]]
file mkdir $results $reports
set_thread_count $::env(THREADS)

read_db $::env(PLACED_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
source $flow_dir/checks.tcl
source $flow_dir/corners.tcl

read_constraints $::env(SDC) $reports/sdc_ideal.log
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# the platform prices clock wires at the mean of all layers, and the tree
# runs on M5, whose resistance is less than half of that.
set_wire_rc -clock -layer M5

# memory clocks
# the tree builder gives macros a tree of their own, which clocked them well
# ahead of their registers. Their clock pins are taken off before the tree
# and joined to the register tree after it.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "macro [$inst getName] has no clock on $::env(MACRO_CLOCK_PIN)"
  }
  lappend macro_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "clock: [llength $macro_clocks] macro clock pins taken off the tree"

set start [clock seconds]
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -max_skew $::env(CTS_MAX_SKEW) -apply_ndr none
puts "time: clock tree [expr {[clock seconds] - $start}] s"

# leaf nets below a net, through buffers alone
proc leaf_nets {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(SDF|DFF)} [$master getName]]} {
        incr registers
      } elseif {[regexp {^BUF} [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock net [$net getName] has no driver"
}

# each memory gets a buffer of its own beside its pin, fed from the net that
# feeds the leaf buffer nearest to it, so that it is clocked at the level of
# the registers without loading their leaf.
set master [$db findMaster $::env(MACRO_CLOCK_BUFFER)]
if {$master eq "NULL"} {
  error "macro clock buffer $::env(MACRO_CLOCK_BUFFER) is not in the library"
}
set index 0
foreach entry $macro_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf [leaf_nets $root] {
    lassign [[driver_of $leaf] getLocation] u v
    set distance [expr {abs($u - $x) + abs($v - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of [$root getName] for [[$iterm getInst] getName]"
  }
  set feed [[[driver_of $best] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s from %s, beside leaf %s" [[$iterm getInst] getName] [$feed getName] [$best getName]]
  incr index
}
detailed_placement

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints $::env(SDC) $reports/sdc_propagated.log
set_propagated_clock [all_clocks]
estimate_parasitics -placement
check_constraints $reports/check_setup.log

# clock reports
proc clock_report {file} {
  foreach corner {slow fast} {
    puts $file "corner $corner"
    foreach command [list "report_clock_latency -scenes $corner" "report_clock_skew -setup -scenes $corner" \
                         "report_clock_skew -hold -scenes $corner"] {
      puts $file [join [run_logged $::reports/clock.log $command] "\n"]
    }
  }
}
set file [open $reports/cts_clock.rpt w]
clock_report $file
close $file

proc timing_summary {stage} {
  foreach corner {slow fast} {
    puts [format "timing %s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $stage $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
timing_summary tree

# scan shift paths
# the constraints hold scan_en low, which also turns off the checks at the
# scan inputs of the flops. The enable is freed here so that hold repair sees
# the shift paths, and the enable's own paths are cut, since every mode holds
# it constant.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# the enable's inverted copy to the memory wrappers was constant when
# placement repaired slew and load, so it is repaired here.
set start [clock seconds]
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
puts "time: timing repair [expr {[clock seconds] - $start}] s"

set start [clock seconds]
detailed_placement
check_placement -verbose
global_connect
check_supplies
puts "time: detailed placement [expr {[clock seconds] - $start}] s"

# write stations
# legalization after the tree and its repairs follows the repairs toward the
# array and moved station registers of the west and east ports up to 9.4 um
# into it (run 023). A station register past the array's side goes back to
# it, and the station registers of those ports are then held in place for
# the later stages.
set array {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_bank} [$inst getName]]} {
    lappend array $inst
  }
}
set array_x0 [tcl::mathfunc::min {*}[lmap inst $array {[$inst getBBox] xMin}]]
set array_x1 [tcl::mathfunc::max {*}[lmap inst $array {[$inst getBBox] xMax}]]
set core [$block getCoreArea]
set sides {}
for {set port 0} {$port < 4} {incr port} {
  set xs {}
  foreach bterm [$block getBTerms] {
    if {[string match "s${port}_axis_*" [$bterm getName]]} {
      foreach pin [$bterm getBPins] {
        lappend xs [[$pin getBBox] xMin]
      }
    }
  }
  if {[tcl::mathfunc::max {*}$xs] <= [$core xMin]} {
    dict set sides $port west
  } elseif {[tcl::mathfunc::min {*}$xs] >= [$core xMax]} {
    dict set sides $port east
  }
}
set stations {}
foreach inst [$block getInsts] {
  if {[regexp {^u_write([0-9])\.station\[} [string map {\\ {}} [$inst getName]] -> port]
      && [dict exists $sides $port]} {
    lappend stations [list $inst [dict get $sides $port]]
  }
}
# a register goes STRIP_MARGIN short of the array on the site grid, each
# further one of a row beside the one before, and is held there before the
# others are legalized around it
set units [$block getDbUnitsPerMicron]
set margin [expr {round($::env(STRIP_MARGIN) * $units)}]
set row [lindex [$block getRows] 0]
set site [[$row getSite] getWidth]
set origin [lindex [$row getOrigin] 0]
set west_next [dict create]
set east_next [dict create]
set moved 0
foreach entry $stations {
  lassign $entry inst side
  set box [$inst getBBox]
  set y [$box yMin]
  if {$side eq "west" && [$box xMax] > $array_x0} {
    set limit [expr {[dict exists $west_next $y] ? [dict get $west_next $y] : $array_x0 - $margin}]
    set x [expr {$origin + ($limit - [$box dx] - $origin) / $site * $site}]
    dict set west_next $y $x
  } elseif {$side eq "east" && [$box xMin] < $array_x1} {
    set limit [expr {[dict exists $east_next $y] ? [dict get $east_next $y] : $array_x1 + $margin}]
    set x [expr {$origin + ($limit - $origin + $site - 1) / $site * $site}]
    dict set east_next $y [expr {$x + [$box dx]}]
  } else {
    continue
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr moved
}
puts "stations: $moved station registers moved back out of the array"
detailed_placement
foreach entry $stations {
  lassign $entry inst side
  set box [$inst getBBox]
  if {($side eq "west" && [$box xMax] > $array_x0) || ($side eq "east" && [$box xMin] < $array_x1)} {
    fail "stations: [$inst getName] stands inside the array after legalization"
  }
  $inst setPlacementStatus FIRM
}
check_placement -verbose
puts "stations: [llength $stations] station registers of the west and east ports held in place"

estimate_parasitics -placement
timing_summary repaired
write_db $results/mfe_cts.odb
write_def $results/mfe_cts.def

# reports
set file [open $reports/cts_clock_repaired.rpt w]
clock_report $file
close $file
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded > $reports/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded > $reports/hold_$corner.rpt
}
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

exit
