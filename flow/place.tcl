set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set_thread_count $::env(THREADS)

read_db $::env(FLOORPLAN_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
source [file dirname [file normalize [info script]]]/checks.tcl
check_macros
check_supplies

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

# slow corner views of every threshold flavor in use
set flavors {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
    dict set flavors $flavor 1
  }
}
set lib_dir $platform/lib/NLDM
foreach flavor [dict keys $flavors] {
  set vt ${flavor}VT
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
  }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
  read_liberty $lib_dir/$macro.lib
}

read_constraints $::env(SDC) $reports/sdc.log
check_constraints $reports/check_setup.log
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# bus stations
# the settings name which guides are used: a port's ingress and egress go to
# a strip along its pins (ports), the read data registers beside the line
# (hub), and the bank write multiplexers to a line at the middle of the spine
# (banks). Each guide is a region that holds its members during global
# placement, and the placer kept all other cells out of it (run 015).
proc box_of {insts} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# patterns are matched against names without the escapes of the netlist
proc guide {setting name patterns args} {
  if {[lsearch -exact $::env(STATION_GUIDES) $setting] < 0} {
    return
  }
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set plain [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        lappend members $inst
        break
      }
    }
  }
  if {[llength $members] == 0} {
    puts "stations: no instance matches $patterns"
    return
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $::env(STATION_REGION_TYPE)
  foreach box $args {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "stations: $name holds [llength $members] cells in [lmap box $args {lmap value $box {expr {$value / 1000.0}}}]"
}

proc cell_area {patterns} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
        set box [$inst getBBox]
        set area [expr {$area + double([$box getDX]) * [$box getDY]}]
        break
      }
    }
  }
  return $area
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_bank} [$inst getName]]} {
    lappend banks $inst
  }
}
lassign [box_of $banks] array_x0 array_y0 array_x1 array_y1
set spine_y0 $array_y0
set spine_y1 $array_y1
foreach inst $banks {
  set box [$inst getBBox]
  if {[$box yMin] > ($array_y0 + $array_y1) / 2} {
    set spine_y1 [expr {min($spine_y1, [$box yMin])}]
  } else {
    set spine_y0 [expr {max($spine_y0, [$box yMax])}]
  }
}
set halo [um $::env(MACRO_HALO)]
set spine_y0 [expr {$spine_y0 + $halo}]
set spine_y1 [expr {$spine_y1 - $halo}]
set spine_middle [expr {($spine_y0 + $spine_y1) / 2}]

# bank write multiplexers
# each bank's own multiplexers stand under it in the middle of the spine,
# the north row's above the centre line and the south row's below it, no
# more than BANK_REACH um from the bank. There the four write streams'
# broadcasts reach all sixteen banks along one line.
proc bank {index} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string map {\\ {}} [$inst getName]] eq "u_xbar.g_bank\[$index\].u_bank.u_macro"} {
      return $inst
    }
  }
  error "bank $index not found"
}
set reach [um $::env(BANK_REACH)]
set mux_y0 $spine_middle
set mux_y1 $spine_middle
for {set index 0} {$index < 16} {incr index} {
  set box [[bank $index] getBBox]
  set mate [[bank [expr {$index ^ 1}]] getBBox]
  if {[$box xMax] < [$mate xMin]} {
    set x0 [$box xMin]
    set x1 [expr {([$box xMax] + [$mate xMin]) / 2}]
    set side [expr {$x1 - [$box xMax]}]
  } else {
    set x0 [expr {([$mate xMax] + [$box xMin]) / 2}]
    set x1 [$box xMax]
    set side [expr {[$box xMin] - $x0}]
  }
  set slack [expr {$reach - $side}]
  if {[$box yMin] > $spine_middle} {
    set y0 [expr {max($spine_middle, [$box yMin] - $slack)}]
    set mux [list $x0 $y0 $x1 [expr {$y0 + [um $::env(BANK_MUX_DEPTH)]}]]
    set mux_y1 [expr {max($mux_y1, [lindex $mux 3])}]
  } else {
    set y1 [expr {min($spine_middle, [$box yMax] + $slack)}]
    set mux [list $x0 [expr {$y1 - [um $::env(BANK_MUX_DEPTH)]}] $x1 $y1]
    set mux_y0 [expr {min($mux_y0, [lindex $mux 1])}]
  }
  guide banks bank$index [list "u_xbar.g_bank\\\[$index\\\].u_bank.*"] $mux
}

# read data
# the cells of HUB_CELLS (the read data registers) take two bands along the
# multiplexer line, one each side, only as deep as their area at the station
# density needs: the placer keeps other cells out of a region, and a hub over
# the whole spine pushed the units around it out of the array (run 015).
set hub_cells [regexp -all -inline {\S+} $::env(HUB_CELLS)]
set hub_depth [expr {round([cell_area $hub_cells] / $::env(STATION_DENSITY) / ($array_x1 - $array_x0) / 2)}]
set hub_x0 [expr {$array_x0 + [um $::env(STRIP_MARGIN)]}]
set hub_x1 [expr {$array_x1 - [um $::env(STRIP_MARGIN)]}]
guide hub hub $hub_cells [list $hub_x0 [expr {$mux_y0 - $hub_depth}] $hub_x1 $mux_y0] \
  [list $hub_x0 $mux_y1 $hub_x1 [expr {$mux_y1 + $hub_depth}]]

# port strips
# a port's ingress and egress share one strip along its pins, at least
# PORT_STRIP_LENGTH long and deep enough to hold both at the station
# density. Two ports on one edge split it half-way between their pins, so
# that no two strips overlap, which the legalizer cannot resolve. The write
# station registers of STATION_PORTS join their port's strip, since some of
# them settle outside it otherwise, drawn to the bank multiplexers they feed
# (runs 012 and 015).
set core [$block getCoreArea]
set strips {}
for {set port 0} {$port < 4} {incr port} {
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[string match "\[sm\]${port}_axis_*" [$bterm getName]]} {
      lappend pins $bterm
    }
  }
  lassign [box_of $pins] x0 y0 x1 y1
  if {$x1 <= [$core xMin]} {
    set edge west
  } elseif {$x0 >= [$core xMax]} {
    set edge east
  } elseif {$y1 <= [$core yMin]} {
    set edge south
  } else {
    set edge north
  }
  if {$edge in {west east}} {
    lappend strips [list $port $edge $y0 $y1]
  } else {
    lappend strips [list $port $edge $x0 $x1]
  }
}

set least_length [um $::env(PORT_STRIP_LENGTH)]
foreach strip $strips {
  lassign $strip port edge low high
  if {$edge in {west east}} {
    set lower [$core yMin]
    set upper [$core yMax]
  } else {
    set lower [$core xMin]
    set upper [$core xMax]
  }
  foreach other $strips {
    lassign $other other_port other_edge other_low other_high
    if {$other_port == $port || $other_edge ne $edge} {
      continue
    }
    if {$other_low + $other_high < $low + $high} {
      set lower [expr {max($lower, ($other_high + $low) / 2)}]
    } else {
      set upper [expr {min($upper, ($high + $other_low) / 2)}]
    }
  }
  set length [expr {max($high - $low, $least_length)}]
  set middle [expr {($low + $high) / 2}]
  set low [expr {max($lower, round($middle - $length / 2))}]
  set high [expr {min($upper, round($middle + $length / 2))}]
  set units [list u_ingress$port* u_egress$port*]
  if {$port in $::env(STATION_PORTS)} {
    lappend units "u_write$port.station\\\[*"
  }
  set depth [expr {round([cell_area $units] / $::env(STATION_DENSITY) / ($high - $low))}]

  # a west or east strip stops a margin short of the array, and grows along
  # its edge instead, so that no member is left inside the spine's span
  if {$edge in {west east}} {
    if {$edge eq "west"} {
      set room [expr {$array_x0 - [$core xMin] - [um $::env(STRIP_MARGIN)]}]
    } else {
      set room [expr {[$core xMax] - $array_x1 - [um $::env(STRIP_MARGIN)]}]
    }
    if {$depth > $room} {
      set length [expr {round([cell_area $units] / $::env(STATION_DENSITY) / $room)}]
      set low [expr {max($lower, round($middle - $length / 2))}]
      set high [expr {min($upper, $low + $length)}]
      set low [expr {max($lower, $high - $length)}]
      set depth $room
    }
  }
  switch $edge {
    west {set box [list [$core xMin] $low [expr {[$core xMin] + $depth}] $high]}
    east {set box [list [expr {[$core xMax] - $depth}] $low [$core xMax] $high]}
    south {set box [list $low [$core yMin] $high [expr {[$core yMin] + $depth}]]}
    north {set box [list $low [expr {[$core yMax] - $depth}] $high [$core yMax]]}
  }
  guide ports port$port $units $box
}

# station bands
# the write station of a port in STATION_BAND_PORTS stands in a band beside
# the array on its port's side, BAND_MARGIN short of it, over the spine's
# height. Its registers then sit by the multiplexers they feed but outside
# the array, where a strip of their own crowded the wires leaving port 1's
# strip (run 022).
foreach strip $strips {
  lassign $strip port edge
  if {$port ni $::env(STATION_BAND_PORTS)} {
    continue
  }
  set units [list "u_write$port.station\\\[*"]
  set depth [expr {round([cell_area $units] / $::env(STATION_DENSITY) / ($spine_y1 - $spine_y0))}]
  set margin [um $::env(BAND_MARGIN)]
  switch $edge {
    west {set box [list [expr {$array_x0 - $margin - $depth}] $spine_y0 [expr {$array_x0 - $margin}] $spine_y1]}
    east {set box [list [expr {$array_x1 + $margin}] $spine_y0 [expr {$array_x1 + $margin + $depth}] $spine_y1]}
    default {error "stations: port $port is on the $edge edge, where no band is drawn"}
  }
  guide ports band$port $units $box
}

# the enable gets its own tree after placement, so the repairs inside
# placement leave its net alone.
set_dont_touch [get_nets -of_objects [get_ports scan_en]]

# crossbar padding
# the crossbar's multiplexers and their broadcast inputs are dense wherever
# they stand, on the line or, without its guide, packed at the middle of the
# spine. Free sites beside each crossbar cell thin them out.
set crossbar [get_cells -quiet u_xbar.*]
if {$::env(CROSSBAR_PADDING) > 0 && [llength $crossbar] > 0} {
  set_placement_padding -instances $crossbar -left $::env(CROSSBAR_PADDING) -right $::env(CROSSBAR_PADDING)
  puts "crossbar: [llength $crossbar] cells padded by $::env(CROSSBAR_PADDING) sites each side"
}

# port buffers
# every switching port meets a buffer, so that its load and drive are known
# to the integrator. The clock and the scan enable, which have trees of
# their own, are left out.
set_dont_touch [get_nets -of_objects [get_ports clk]]
buffer_ports -inputs -outputs
unset_dont_touch [get_nets -of_objects [get_ports clk]]

set start [clock seconds]
global_placement -timing_driven -density $::env(PLACE_DENSITY)
puts "time: global placement [expr {[clock seconds] - $start}] s"

# the strips guide global placement only. Once their members stand at their
# ports, the groups and regions are removed, so that the scan, repair and
# tree buffers added later may stand anywhere, and legalization moves the
# members no further than any other cell.
set groups [$block getGroups]
set regions [$block getRegions]
foreach group $groups {
  odb::dbGroup_destroy $group
}
foreach region $regions {
  odb::dbRegion_destroy $region
}
puts "stations: [llength $groups] groups and [llength $regions] regions removed after global placement"
save_stage 1_global

# scan chains
# flops are cut into one column a chain, west to east, at equal counts.
# each chain runs south down the west half of its column and back north up
# the east half, so that both of its ends lie at its pins on the north edge.
# SDFH has only QN, so every link inverts.
set start [clock seconds]
set chains $::env(SCAN_CHAINS)
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [$box xCenter] [$box yCenter]]
  }
}
set flops [lsort -real -index 1 $flops]
set count [llength $flops]
if {$count < $chains} {
  error "only $count scan flops for $chains chains"
}

# cells whose outputs drive nothing are removed, and then their own
# drivers, once nothing else reads them.
proc remove_unloaded {net} {
  if {[$net getBTermCount] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
}

proc net_of {iterm_or_bterm name} {
  set net [$iterm_or_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm_or_bterm connect $net
  }
  return $net
}

set scan_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {($chain + 1) * $count / $chains}]
  set column [lrange $flops $first [expr {$last - 1}]]
  set first $last
  set half [expr {[llength $column] / 2}]
  set order [concat \
    [lsort -real -decreasing -index 2 [lrange $column 0 [expr {$half - 1}]]] \
    [lsort -real -increasing -index 2 [lrange $column $half end]]]

  # a buffer at the pin drives the first flop, as on every other input
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_buffer [odb::dbInst_create $block $scan_buffer scan_chain_${chain}_in_buffer]
  [$in_buffer findITerm A] connect [net_of $scan_in scan_chain_${chain}_port]
  set link [odb::dbNet_create $block scan_chain_${chain}_in]
  [$in_buffer findITerm Y] connect $link
  set box [$scan_in getBBox]
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$scan_buffer getWidth])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$scan_buffer getHeight])}]
  $in_buffer setLocation $x $y
  $in_buffer setPlacementStatus PLACED
  foreach entry $order {
    set flop [lindex $entry 0]
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $link
    set link [net_of [$flop findITerm QN] scan_chain_${chain}_[$flop getId]]
  }

  # the tied-low output is cut from its tie, and a buffer beside the last
  # flop drives the port.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    remove_unloaded $tie_net
  }
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  if {$out_net eq "NULL"} {
    error "scan_out\[$chain\] still shares a net with another port"
  }
  $scan_out connect $out_net
  set buffer [odb::dbInst_create $block $scan_buffer scan_chain_${chain}_out_buffer]
  [$buffer findITerm A] connect $link
  [$buffer findITerm Y] connect $out_net
  set box [[lindex $order end 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts "scan: chain $chain has [llength $order] flops"
}

# scan enable tree
# the enable gets a tree of its own, balanced by construction: its loads are
# cut by repeated halving at the median into clusters of at most
# SCAN_ENABLE_FANOUT, each cluster gets a buffer at its centre, and each
# SCAN_ENABLE_BRANCHING neighbouring buffers share one on the next level up.
# Every load thus sits the same number of buffers from the port.
proc halve {items times} {
  if {$times == 0 || [llength $items] < 2} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [halve [lrange $sorted 0 [expr {$half - 1}]] [expr {$times - 1}]] \
    [halve [lrange $sorted $half end] [expr {$times - 1}]]]
}

proc centre {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set scan_enable [[$block findBTerm scan_en] getNet]
unset_dont_touch [get_nets [$scan_enable getName]]
set loads {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "scan enable load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no place"
    }
    lappend loads [list $iterm $x $y]
  }
}
set fanout $::env(SCAN_ENABLE_FANOUT)
set branching $::env(SCAN_ENABLE_BRANCHING)
set step [expr {round(log($branching) / log(2))}]
if {(1 << $step) != $branching} {
  error "SCAN_ENABLE_BRANCHING = $branching is not a power of two"
}
set cuts [expr {max(0, int(ceil(log(double([llength $loads]) / $fanout) / log(2))))}]
set levels [expr {1 + ($cuts + $step - 1) / $step}]
set clusters [halve $loads $cuts]

set buffers $::env(SCAN_ENABLE_BUFFERS)
set level 0
set children {}
foreach cluster $clusters {
  lappend children [list $cluster {*}[centre $cluster]]
}
while {1} {
  set master [$db findMaster [lindex $buffers [expr {min($level, [llength $buffers] - 1)}]]]
  if {$master eq "NULL"} {
    error "scan enable buffer [lindex $buffers $level] is not in the library"
  }
  set drivers {}
  set index 0
  foreach child $children {
    lassign $child members x y
    set name scan_enable_${level}_$index
    set buffer [odb::dbInst_create $block $master $name]
    # a net named as its driver is refused by some simulators
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr index
  }
  puts "scan: enable level $level has $index buffers of [$master getName]"
  incr level
  if {[llength $drivers] == 1} {
    break
  }
  set children {}
  for {set first 0} {$first < [llength $drivers]} {incr first $branching} {
    set group [lrange $drivers $first [expr {$first + $branching - 1}]]
    lappend children [list $group {*}[centre $group]]
  }
}
[lindex $drivers 0 0] connect $scan_enable
if {$level != $levels} {
  error "scan enable tree has $level levels, $levels planned"
}
set tree_nets [lsearch -all -inline -glob [lmap net [$block getNets] {$net getName}] scan_enable_*_net]
set_dont_touch [get_nets $tree_nets]
set_dont_touch [get_cells scan_enable_*]
puts "scan: enable tree of $level levels over [llength $loads] loads, clusters of [llength [lindex $clusters 0]] or fewer"

# design rules
# only the limits of the libraries and the constraints are repaired, so
# nets get buffers for slew and load alone.
estimate_parasitics -placement
repair_design
check_constraints $reports/check_setup_stitched.log
puts "time: scan stitch and design repair [expr {[clock seconds] - $start}] s"
save_stage 2_scan

set start [clock seconds]
detailed_placement
optimize_mirroring
check_placement -verbose
puts "time: detailed placement [expr {[clock seconds] - $start}] s"
save_stage 3_detail


# place-stage repair
set start [clock seconds]
estimate_parasitics -placement
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0
  detailed_placement
  check_placement -verbose
}
global_connect
check_supplies
puts "time: timing repair [expr {[clock seconds] - $start}] s"
save_stage mfe_placed
write_verilog $::env(PLACED_NETLIST)

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/place_timing.rpt
report_wns > $reports/place_summary.rpt
report_tns >> $reports/place_summary.rpt
report_worst_slack -max >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/place_summary.rpt

# scan enable tree, timed with the enable free
unset_case_analysis [get_ports scan_en]
report_checks -from [get_ports scan_en] -path_delay min_max -fields {slew capacitance fanout} \
  -format full > $reports/scan_enable.rpt
set_case_analysis 0 [get_ports scan_en]
report_wns
report_tns
report_design_area

exit
