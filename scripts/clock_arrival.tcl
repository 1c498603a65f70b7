set platform $::env(FLOW_HOME)/platforms/asap7
set process $::env(ARRIVAL_PROCESS)
set macros {fakeram_256x64 fakeram7_256x32 fakeram7_64x28}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_*.lib*] {
    read_liberty $file
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(ARRIVAL_DEF)

set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ARRIVAL_SPEF)

# clock pins of registers and memories
# clock gates are left out: they are no sinks, and their early arrival is
# intended.
set file [open $::env(ARRIVAL_OUT) w]
set count 0
foreach pin [get_pins -hierarchical {*/clk */CLK}] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  puts $file "[get_full_name $pin]\t$master\t$arrival"
  incr count
}
close $file
puts "arrival: $count clock pins at $process"
