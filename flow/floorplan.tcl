set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
set flow_dir [file dirname [file normalize [info script]]]
file mkdir $results

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# libraries and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
read_verilog $::env(NETLIST)
link_design mfe

set db [ord::get_db]
set block [ord::get_db_block]
source $flow_dir/checks.tcl

# scan twins
# every plain flop becomes the mux-D scan cell of the same drive. The kit
# has no scan cell with Q or with an asynchronous reset, so such a flop
# stops the flow here.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_$suffix]
    if {$twin eq "NULL"} {
      error "no scan twin for $master_name"
    }
    return $twin
  }
  if {[regexp {^DFF} $master_name]} {
    error "flop $master_name has no scan twin in the kit"
  }
  return ""
}

# cell and macro area with scan
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master $twin
    incr flop_count
  }
  set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

# outline
# the die was sized at RTL freeze, from 50% utilization of the frozen
# synthesis at 3:2, and is now fixed. The core is the die less the margin,
# which must come out on whole rows and sites.
set margin $::env(CORE_MARGIN)
set site_width 0.054
set row_height 0.27
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set sites [expr {$core_width / $site_width}]
set rows [expr {$core_height / $row_height}]
if {abs($sites - round($sites)) > 1e-6 || abs($rows - round($rows)) > 1e-6} {
  error "core of $core_width x $core_height um is not a whole number of sites and rows"
}
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "area: %d flops, cells %.1f um2 with scan, macros %.1f um2" $flop_count $cell_area $macro_area]
puts [format "die: %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $utilization]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macro rows about the spine
set x0 $margin
set y0 $margin
set x1 [expr {$margin + $core_width}]
set y1 [expr {$margin + $core_height}]
set macro_height 42.0
set bank_width 16.72
set sequence_width 8.36
set channel $::env(PIN_CHANNEL)
set gap $::env(MACRO_GAP)
set spine_height [expr {$::env(SPINE_SHARE) * ($core_height - 2 * $macro_height)}]
set spine_bottom [expr {($y0 + $y1 - $spine_height) / 2}]
set north_y [expr {$spine_bottom + $spine_height}]
set south_y [expr {$spine_bottom - $macro_height}]

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# corners go on the site grid in x and on the M4 pitch in y, which puts
# every macro pin on an M4 track.
proc put_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um [expr {0.054 * round($x / 0.054)}]] [um [expr {0.048 * round($y / 0.048)}]]
}

set pair_width [expr {2 * $bank_width + $channel}]
set bank_row_width [expr {4 * $pair_width + 3 * $gap}]
set north_width [expr {$pair_width + $gap + $bank_row_width}]
set south_width [expr {2 * $sequence_width + $channel + $gap + $bank_width + $::env(LINK_CHANNEL) + $gap + $bank_row_width}]
set row_width [expr {max($north_width, $south_width)}]
set side_room [expr {$core_width - $row_width}]
if {$side_room < 0} {
  error "macro rows of $row_width um do not fit a core of $core_width um"
}
set bank_x [expr {$x1 - $::env(EAST_SHARE) * $side_room - $bank_row_width}]

# packet banks in facing pairs, the west member mirrored
foreach {row first} [list $north_y 0 $south_y 8] {
  for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$bank_x + $pair * ($pair_width + $gap)}]
    set west [expr {$first + 2 * $pair}]
    set east [expr {$west + 1}]
    put_macro [find_macro [format {g_bank\\?\[%d\\?\]} $west]] $x $row MY
    put_macro [find_macro [format {g_bank\\?\[%d\\?\]} $east]] [expr {$x + $bank_width + $channel}] $row R0
  }
}

# path table ways west of the north banks
set x [expr {$bank_x - $gap - $pair_width}]
put_macro [find_macro {u_path_way0}] $x $north_y MY
put_macro [find_macro {u_path_way1}] [expr {$x + $bank_width + $channel}] $north_y R0
set path_x $x

# link memory and sequence tables west of the south banks
set x [expr {$bank_x - $gap - $::env(LINK_CHANNEL) - $bank_width}]
put_macro [find_macro {u_bufmgr.u_link}] $x $south_y MY
set x [expr {$x - $gap - 2 * $sequence_width - $channel}]
put_macro [find_macro {u_seq.u_received}] $x $south_y MY
put_macro [find_macro {u_seq.u_send}] [expr {$x + $sequence_width + $channel}] $south_y R0

# neighbor tables near the north edge over the path ways
# each is 6 um tall, so it is centred under the top pair of M8 straps of the
# grid (VDD from 198.4 um, VSS to 202.6 um), which then feed its own M7 straps
# straight down. At the edge, above that pair, its one M6 strap of each net
# fed it through few vias and it dropped 3.3%.
set neighbor_width 14.63
set neighbor_height 6.0
set strap_pitch 21.6
set strap_offset 4.0
set strap_pair 4.2
set top_pair [expr {$strap_offset + $strap_pitch * floor(($y1 - $strap_offset - $strap_pair) / $strap_pitch)}]
set neighbor_y [expr {0.048 * round(($top_pair + $strap_pair / 2 - $neighbor_height / 2) / 0.048)}]
set x [expr {$path_x + $pair_width / 2 - $neighbor_width - $::env(LINK_CHANNEL) / 2}]
put_macro [find_macro {u_neighbor_lo}] $x $neighbor_y MY
put_macro [find_macro {u_neighbor_hi}] [expr {$x + $neighbor_width + $::env(LINK_CHANNEL)}] $neighbor_y R0

# halos
set halo $::env(MACRO_HALO)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst [um $halo] [um $halo] [um $halo] [um $halo]
  }
}

# pins by interface
proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# each port keeps to the middle of its stretch of edge, so that its pins lie
# in the middle of its strip of logic and two ports' pins do not meet.
proc segment {edge from to} {
  set length [expr {$edge in {left right} ? $::die_height : $::die_width}]
  return $edge:[expr {$from * $length}]-[expr {$to * $length}]
}
set_io_pin_constraint -pin_names [ports s0_axis_* m0_axis_*] -region [segment left 0.6 0.9]
set_io_pin_constraint -pin_names [ports s1_axis_* m1_axis_*] -region [segment left 0.1 0.4]
set_io_pin_constraint -pin_names [ports s2_axis_* m2_axis_*] -region [segment right 0.25 0.75]
set_io_pin_constraint -pin_names [ports s3_axis_* m3_axis_*] -region [segment bottom 0.1 0.9]
set_io_pin_constraint -pin_names [ports clk rst_n reg_* scan_en] -region top:*

# one slot a chain, west to east, so that each chain runs in its own column
set chains $::env(SCAN_CHAINS)
set slot [expr {$die_width / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set left [expr {$chain * $slot}]
  set right [expr {$left + $slot}]
  set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] -region top:$left-$right
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2 -min_distance 0.2

# taps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# scan swap
# swapMaster refuses a master with more pins, so each flop is built again
# under its own name from its scan twin. SE goes to scan_en, and SI to the
# flop's own QN until the chains are stitched after placement.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set output [$scan_flop findITerm QN]
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_qn]
    $output connect $net
  }
  [$scan_flop findITerm SI] connect [$output getNet]
  incr swapped
}
puts "scan: $swapped flops swapped to their scan twins"

source $flow_dir/pdn.tcl

check_macros
check_supplies
report_design_area
write_db $results/floorplan.odb
write_def $results/floorplan.def

exit
