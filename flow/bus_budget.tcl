set platform $::env(FLOW_HOME)/platforms/asap7
set reports $::env(REPORTS_DIR)
set flow_dir [file dirname [file normalize [info script]]]
file mkdir $reports
set_thread_count $::env(THREADS)

read_db $::env(ROUTED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $flow_dir/checks.tcl
source $flow_dir/corners.tcl
worst_slack -max

# routed timing, as at the end of routing
set ::clock_tree_built 1
read_constraints $::env(SDC) $reports/bus_budget_sdc.log
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ROUTED_SPEF)
}

set report [open $::env(BUS_BUDGET_REPORT) w]
set period [get_property [get_clocks clk] period]

proc pin_place {pin} {
  global block dbu
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  lassign [[$inst findITerm [get_property $pin name]] getAvgXY] status x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc distance {from to} {
  expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}
}

# library delay of an instance's arc, the worse edge
proc arc_delay {from to} {
  set worst 0.0
  foreach edge [get_timing_edges -from $from -to $to] {
    foreach property {delay_max_rise delay_max_fall} {
      set worst [expr {max($worst, [get_property $edge $property])}]
    }
  }
  return $worst
}

# figures of a path end at the slow corner
# buffers and inverters count as repeaters and go with the wire, every other
# cell is logic of the bus.
proc path_figures {end} {
  global period
  set points [get_property $end points]
  set start [get_property [lindex $points 0] pin]
  set launch [get_property $start instance]
  set clock_pin [get_pins -of_objects $launch -filter "is_register_clock"]
  set clock_arrival [get_property $clock_pin arrival_max_rise]
  set figures [dict create start [get_full_name $start] end [get_full_name [get_property $end endpoint]] \
    cell [get_property $launch ref_name] slack [get_property $end slack]]
  dict set figures launch [expr {[get_property [lindex $points 0] arrival] - $clock_arrival}]
  dict set figures library [arc_delay $clock_pin $start]

  set logic 0.0
  set repeaters 0.0
  set wire 0.0
  set levels 0
  set repeater_count 0
  set length 0.0
  set previous [lindex $points 0]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set delay [expr {[get_property $point arrival] - [get_property $previous arrival]}]
    if {[get_property $pin direction] eq "input"} {
      set wire [expr {$wire + $delay}]
      set length [expr {$length + [distance [pin_place [get_property $previous pin]] [pin_place $pin]]}]
    } elseif {[get_property [get_property $pin instance] is_buffer] || [get_property [get_property $pin instance] is_inverter]} {
      set repeaters [expr {$repeaters + $delay}]
      incr repeater_count
    } else {
      set logic [expr {$logic + $delay}]
      incr levels
    }
    set previous $point
  }
  dict set figures logic $logic
  dict set figures repeaters $repeaters
  dict set figures wire $wire
  dict set figures levels $levels
  dict set figures repeater_count $repeater_count
  dict set figures length $length
  dict set figures ends [distance [pin_place $start] [pin_place [get_property $previous pin]]]

  # setup, uncertainty and skew from the capture side
  set capture [expr {[$end target_clk_arrival] * 1e12}]
  set required [get_property $end required]
  set setup [expr {[$end margin] * 1e12}]
  set crpr [expr {[$end check_crpr] * 1e12}]
  dict set figures setup $setup
  dict set figures uncertainty [expr {$capture + $crpr - $setup - $required}]
  dict set figures skew [expr {$clock_arrival - ($capture - $period) - $crpr}]
  return $figures
}

# fixed costs
set banks [get_cells -regexp {u_xbar\.g_bank\[\d+\]\.u_bank\.u_macro}]
set bank_data [get_pins -of_objects $banks -filter "direction == input && name =~ wd_in*"]
set bank_inputs [get_pins -of_objects $banks -filter "direction == input && name != clk"]
set bank_read [get_pins -of_objects $banks -filter "name =~ rd_out*"]
set read_registers [get_cells -regexp {u_xbar\.read_data\[\d+\].*}]
set stream0 [get_cells -regexp {u_ingress0\.stream_(data|count|first|last|bytes|truncated|item)\[.*}]

set flop [path_figures [lindex [find_timing_paths -path_delay max -scenes slow -from $stream0 -to $bank_data] 0]]
set sram [path_figures [lindex [find_timing_paths -path_delay max -scenes slow -through $bank_read -to $read_registers] 0]]
set cell_derate [expr {[dict get $flop launch] / [dict get $flop library]}]
set sram_derate [expr {[dict get $sram launch] / [dict get $sram library]}]

puts $report "Fixed costs at the slow corner (SS, 0.63 V, 100 C), in ps"
puts $report ""
puts $report [format "  %-44s %7.1f" "period" $period]
puts $report [format "  %-44s %7.1f" "setup uncertainty" [dict get $flop uncertainty]]
puts $report [format "  %-44s %7.3f" "late derate on cells and wires" $cell_derate]
puts $report [format "  %-44s %7.3f" "late derate on the SRAMs" $sram_derate]
puts $report [format "  %-44s %7.1f library, %5.1f timed (%s)" "clock to Q of a stream register" \
  [dict get $flop library] [dict get $flop launch] [dict get $flop cell]]
puts $report [format "  %-44s %7.1f library, %5.1f timed (%s)" "SRAM access, clk to rd_out" \
  [dict get $sram library] [dict get $sram launch] [dict get $sram cell]]
puts $report [format "  %-44s %7.1f" "SRAM setup, wd_in" [dict get $flop setup]]
puts $report [format "  %-44s %7.1f (%s)" "flop setup on the bank read path" [dict get $sram setup] [dict get $sram end]]

# layer resistance and capacitance per um, from the platform's table
set layer_rc {}
set handle [open $platform/setRC.tcl]
foreach line [split [read $handle] "\n"] {
  if {[regexp {set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    dict set layer_rc $layer [list $resistance $capacitance]
  }
}
close $handle

# repeater stages
# a stage is a two-pin net of a buffer or inverter. Its delay is the
# repeater's own plus the wire to the load, from the late arrivals of both
# edges, which are those of the slow corner.
set stages {}
set untimed 0
foreach cell [get_cells * -filter "is_buffer || is_inverter"] {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set net [get_nets -of_objects $output]
  set pins [get_pins -of_objects $net]
  if {[llength $output] != 1 || [llength $pins] != 2} {
    continue
  }
  foreach pin $pins {
    if {[get_full_name $pin] ne [get_full_name $output]} {
      set load $pin
    }
  }
  if {[get_property $load is_port] || [distance [pin_place $output] [pin_place $load]] < 20} {
    continue
  }
  set arrivals {}
  foreach pin [list $input $load] {
    lappend arrivals [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]
  }
  # a pin that no clock reaches has an infinite arrival: the stage is untimed
  if {[lsearch -exact -not [lmap a $arrivals {expr {abs($a) < 1e20}}] 1] >= 0} {
    incr untimed
    continue
  }
  lassign $arrivals input_rise input_fall load_rise load_fall
  if {[get_property $cell is_inverter]} {
    lassign [list $input_fall $input_rise] input_rise input_fall
  }
  set delay [expr {($load_rise - $input_rise + $load_fall - $input_fall) / 2}]
  if {$delay <= 0 || $delay > $period} {
    continue
  }
  dict set stages [get_full_name $net] [list $delay [get_property $cell ref_name]]
}

# routed length by layer of those nets
set wire_file $reports/bus_budget_wires.txt
report_wire_length -net [dict keys $stages] -detailed_route -verbose -file $wire_file
set handle [open $wire_file]
set header [split [string trim [gets $handle]]]
set header [lsearch -all -inline -not -exact $header ""]
set lengths {}
while {[gets $handle line] >= 0} {
  set fields [lsearch -all -inline -not -exact [split [string trim $line]] ""]
  if {[llength $fields] != [llength $header]} {
    continue
  }
  foreach name $header value $fields {
    dict set lengths [lindex $fields 1] $name $value
  }
}
close $handle
puts "bus budget: [dict size $stages] repeater stages, [dict size $lengths] with routed lengths, $untimed untimed left out"

# delay per 100 um on stages mostly on one layer pair
set long_stage 60.0
set pair_share 0.8
puts $report ""
puts $report "Repeater stages of at least $long_stage um with [expr {round($pair_share * 100)}]% of their wire on one layer pair, ps per 100 um as timed at SS"
puts $report ""
puts $report [format "  %-6s %6s %8s %8s %8s %8s %10s %6s %8s  %s" pair stages mean spread least most "length um" SLVT "its mean" "commonest driver"]
set per_pair {}
foreach pair {{M4 M5} {M6 M7} {M2 M3}} {
  set values {}
  set fast {}
  set drivers {}
  set total_length 0.0
  dict for {net stage} $stages {
    if {![dict exists $lengths $net]} {
      continue
    }
    set routed [dict get $lengths $net total_wl]
    set on_pair [expr {[dict get $lengths $net [lindex $pair 0]_wl] + [dict get $lengths $net [lindex $pair 1]_wl]}]
    if {$routed < $long_stage || $on_pair < $pair_share * $routed} {
      continue
    }
    lappend values [expr {100 * [lindex $stage 0] / $routed}]
    if {[string match *_SL [lindex $stage 1]]} {
      lappend fast [lindex $values end]
    }
    dict incr drivers [lindex $stage 1]
    set total_length [expr {$total_length + $routed}]
  }
  set count [llength $values]
  if {$count < 2} {
    puts $report [format "  %-6s %6d" [join $pair /] $count]
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set spread [expr {sqrt([tcl::mathop::+ {*}[lmap value $values {expr {($value - $mean) ** 2}}]] / ($count - 1))}]
  set driver [lindex [lsort -stride 2 -index 1 -integer -decreasing $drivers] 0]
  set fast_mean [expr {[llength $fast] ? [tcl::mathop::+ {*}$fast] / [llength $fast] : 0}]
  dict set per_pair [join $pair /] [list $mean $spread $driver $fast_mean]
  puts $report [format "  %-6s %6d %8.1f %8.1f %8.1f %8.1f %10.1f %6d %8.1f  %s" [join $pair /] $count $mean $spread \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$total_length / $count}] \
    [llength $fast] $fast_mean $driver]
}

# unbuffered 100 um behind the commonest driver, 50% points of a lumped
# driver and a distributed wire
puts $report ""
puts $report "Unbuffered 100 um from the layers' resistance and capacitance, driver of the repair at SS, ps without derate"
puts $report ""
puts $report [format "  %-6s %-20s %8s %8s %8s %8s %8s" pair driver "kohm" "fF load" wire driver total]
foreach pair {M4/M5 M6/M7} {
  if {![dict exists $per_pair $pair]} {
    continue
  }
  set driver [lindex [dict get $per_pair $pair] 2]
  set library_cell [lindex [get_lib_cells */$driver] 0]
  set drive [get_property [get_lib_pins -of_objects $library_cell -filter "direction == output"] drive_resistance]
  set input_load [get_property [get_lib_pins -of_objects $library_cell -filter "direction == input"] capacitance]
  lassign [split $pair /] lower upper
  set resistance [expr {100 * ([lindex [dict get $layer_rc $lower] 0] + [lindex [dict get $layer_rc $upper] 0]) / 2}]
  set capacitance [expr {100 * ([lindex [dict get $layer_rc $lower] 1] + [lindex [dict get $layer_rc $upper] 1]) / 2}]
  set wire_part [expr {0.38 * $resistance * $capacitance + 0.69 * $resistance * $input_load}]
  set driver_part [expr {0.69 * $drive * ($capacitance + $input_load)}]
  puts $report [format "  %-6s %-20s %8.2f %8.1f %8.1f %8.1f %8.1f" $pair $driver $drive [expr {$capacitance + $input_load}] \
    $wire_part $driver_part [expr {$wire_part + $driver_part}]]
}

# the M4/M5 mean is taken for the reach because most bus wire lies there.
# The SLVT stages on M6/M7 show what the repair reaches on critical runs.
set wire_delay [lindex [dict get $per_pair M4/M5] 0]
set fast_wire_delay [lindex [dict get $per_pair M6/M7] 3]
puts $report ""
puts $report [format "Buffered wire delay taken: %.1f ps per 100 um (mean of the M4/M5 stages)" $wire_delay]
puts $report [format "Fastest: %.1f ps per 100 um (mean of the M6/M7 stages with SLVT drivers)" $fast_wire_delay]

# buses
set buses {}
for {set port 0} {$port < 4} {incr port} {
  set stream [get_cells -regexp "u_ingress$port\\.stream_(data|count|first|last|bytes|truncated|item)\\\[.*"]
  lappend buses "ingress write $port" [list -from $stream -to $bank_data]
}
lappend buses "bank write" [list -to $bank_inputs]
lappend buses "bank read" [list -through $bank_read -to $read_registers]
for {set port 0} {$port < 4} {incr port} {
  set sources {}
  foreach register $read_registers {
    if {[regexp {read_data\[(\d+)\]} [get_full_name $register] -> bit] && $bit / 128 == $port} {
      lappend sources $register
    }
  }
  set fifo [get_cells -regexp "u_egress$port\\.fifo_data\\\[.*"]
  lappend buses "egress read $port" [list -from $sources -to $fifo]
}
for {set port 0} {$port < 4} {incr port} {
  set request [get_cells -regexp "u_ingress$port\\.lookup_request_(da\\\[|valid).*"]
  lappend buses "lookup request $port" [list -from $request]
}
set path_tables [get_cells -regexp {u_lookup\.u_path_way[01]\.u_macro}]
set neighbor_tables [get_cells -regexp {u_lookup\.u_neighbor_(lo|hi)\.u_macro}]
lappend buses "table read, path ways" [list -through [get_pins -of_objects $path_tables -filter "name =~ rd_out*"]]
lappend buses "table read, neighbors" [list -through [get_pins -of_objects $neighbor_tables -filter "name =~ rd_out*"]]

puts $report ""
puts $report "Worst path of each bus at SS, ps as timed (with the derate) and um"
puts $report "launch is clock to Q or SRAM access, logic the cells other than repeaters, length the sum of the"
puts $report "path's pin-to-pin runs in x plus y, ends the distance from its first to its last pin, per 100 the"
puts $report "repeater and wire delay over the length, derate the share of launch and logic, and reach the"
puts $report "allowance of the cycle over the buffered wire delay taken and over the fastest."
puts $report ""
puts $report [format "  %-22s %6s %6s %6s %6s %6s %5s %5s %6s %6s %7s %6s %6s %6s %6s %6s" \
  bus slack launch logic repeat wire levels rptrs length ends "per 100" setup skew derate reach fastest]
set details {}
dict for {bus options} $buses {
  set end [lindex [find_timing_paths -path_delay max -scenes slow {*}$options] 0]
  set figures [path_figures $end]
  dict with figures {
    set derate [expr {$launch - $library + $logic * (1 - 1 / $cell_derate)}]
    set allowance [expr {$period - $uncertainty - $launch - $setup - $logic}]
    puts $report [format "  %-22s %6.1f %6.1f %6.1f %6.1f %6.1f %5d %5d %6.1f %6.1f %7.1f %6.1f %6.1f %6.1f %6.0f %6.0f" \
      $bus $slack $launch $logic $repeaters $wire $levels $repeater_count $length $ends \
      [expr {100 * ($repeaters + $wire) / $length}] $setup $skew $derate \
      [expr {100 * $allowance / $wire_delay}] [expr {100 * $allowance / $fast_wire_delay}]]
  }
  with_output_to_variable text {
    report_checks -path_delay max -scenes slow {*}$options -format full_clock -fields {capacitance slew fanout input_pin} -digits 1
  }
  lappend details "Bus $bus" $text
}

set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
puts $report ""
puts $report [format "Die %.1f x %.1f um, longest run in x plus y %.1f um" $width $height [expr {$width + $height}]]

foreach {title text} $details {
  puts $report ""
  puts $report $title
  puts $report $text
}
close $report
puts "bus budget: [dict size $buses] buses in $::env(BUS_BUDGET_REPORT)"
