set platform $::env(FLOW_HOME)/platforms/asap7
set work $::env(VIEW_WORK)
set top_layer $::env(VIEW_TOP_LAYER)
file mkdir $work
source [file dirname [file normalize [info script]]]/../flow/checks.tcl

set misses {}
proc miss {text} {
  lappend ::misses $text
}

# die of the final layout
set def [open $::env(VIEW_DEF)]
set die ""
while {[gets $def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
    continue
  }
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
    break
  }
}
close $def
if {$die eq ""} {
  fail "views: no DIEAREA in $::env(VIEW_DEF)"
}

# abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(VIEW_LEF)
set tech [[ord::get_db] getTech]
set units [$tech getDbUnitsPerMicron]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set master [[ord::get_db] findMaster mfe]
if {$master eq "NULL"} {
  fail "views: $::env(VIEW_LEF) holds no macro mfe"
}
if {[$master getType] ne "BLOCK"} {
  miss "the abstract is of class [$master getType], not BLOCK"
}
set size [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
foreach measured $size expected $die {
  if {abs($measured - $expected) > 1.0 / $units} {
    miss "the abstract is $size um, the die $die um"
    break
  }
}

# the level of a routing layer, or of the metal above a cut; 0 for others
proc metal_level {layer} {
  switch [$layer getType] {
    ROUTING {
      return [$layer getRoutingLevel]
    }
    CUT {
      return [[$layer getUpperLayer] getRoutingLevel]
    }
  }
  return 0
}

set signal_pins {}
set supplies {VDD none VSS none}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  set on_edge 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      lappend layers [$layer getName]
      if {[$box xMin] <= 0 || [$box yMin] <= 0 ||
          [$box xMax] >= [$master getWidth] || [$box yMax] >= [$master getHeight]} {
        set on_edge 1
      }
      if {[$mterm getSigType] eq "SIGNAL" && [metal_level $layer] > $top_level} {
        miss "pin $name has a shape on [$layer getName], above $top_layer"
      }
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach grid {M8 M9} {
      if {$grid ni $layers} {
        miss "supply pin $name has no shape on $grid"
      }
    }
    dict set supplies $name [$mterm getSigType]
    continue
  }
  lappend signal_pins $name
  if {!$on_edge} {
    miss "pin $name does not reach the edge of the block"
  }
}
if {[dict get $supplies VDD] ne "POWER" || [dict get $supplies VSS] ne "GROUND"} {
  miss "the abstract lacks the supply pins VDD (power) and VSS (ground)"
}

# obstructions up to the top signal layer, none above it
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  set level [metal_level $layer]
  if {$level > $top_level} {
    miss "obstruction on [$layer getName], above $top_layer"
  }
  if {$level > 0} {
    dict set blocked [$layer getName] 1
  }
}
for {set level 1} {$level <= $top_level} {incr level} {
  set name [[$tech findRoutingLayer $level] getName]
  if {![dict exists $blocked $name]} {
    miss "no obstruction on $name"
  }
}
puts "views: abstract [join $size { x }] um, [llength $signal_pins] signal pins, obstructions on [join [dict keys $blocked] {, }]"

# timing models
set corners $::env(VIEW_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  set liberty [format $::env(VIEW_LIBERTY) $corner]
  set lines [run_logged $work/read_$corner.log [list read_liberty -corner $corner $liberty]]
  set found [warnings_in $lines]
  if {[llength $found] > 0} {
    miss "$liberty: [llength $found] warnings, first: [lindex $found 0]"
  }
  set cell [get_lib_cells -quiet mfe_$corner/mfe]
  if {$cell eq ""} {
    fail "views: $liberty has no cell mfe in library mfe_$corner"
  }
  set model_pins {}
  foreach pin [get_lib_pins mfe_$corner/mfe/*] {
    lappend model_pins [get_property $pin name]
  }
  set only_model [lmap name $model_pins {if {$name in $signal_pins} continue; set name}]
  set only_abstract [lmap name $signal_pins {if {$name in $model_pins} continue; set name}]
  if {[llength $only_model] > 0 || [llength $only_abstract] > 0} {
    miss "$liberty and the abstract differ in pins: [lrange $only_model 0 4] only in the model,\
      [lrange $only_abstract 0 4] only in the abstract"
  }
}

# clock to output in the timer
# the block stands as one instance with nothing on its pins. The latest
# output must come earlier at each corner than at the one before it, which
# the slow delays in a fast model would not.
set wrapper [open $work/view_top.v w]
puts $wrapper "module view_top ();\n  mfe u_mfe ();\nendmodule"
close $wrapper
read_verilog $work/view_top.v
link_design view_top
create_clock -name clk -period 1000 [get_pins u_mfe/clk]
set previous ""
foreach corner $corners {
  set latest ""
  foreach pin [get_pins u_mfe/* -filter "direction == output"] {
    with_output_to_variable text [list report_arrival -scene $corner $pin]
    foreach time [regexp -all -inline -- {-?\d+\.\d+} $text] {
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  if {$latest eq ""} {
    miss "no output of the model is timed from clk at $corner"
    continue
  }
  puts [format "views: latest clock to output at %s %.1f ps" $corner $latest]
  if {$previous ne "" && $latest >= $previous} {
    miss "the latest output at $corner ($latest ps) is not earlier than at the corner before ($previous ps)"
  }
  set previous $latest
}

if {[llength $misses] > 0} {
  fail "views: [llength $misses] faults: [join [lrange $misses 0 9] {; }]"
}
puts "views: abstract and timing models read back"

exit
