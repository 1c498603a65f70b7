# near loads behind far repeaters
# the repair hangs slack-rich loads on the far end of a critical net's
# repeater chain, even where they stand beside the driver. A load is taken
# as detoured when the chain to it, from pin to pin, runs more than 1.5 times
# its distance plus NEAR_LOAD_SLACK um. The load moves to the nearest net up
# the chain that carries its value within NEAR_LOAD_REACH um, or through a
# new inverter where only the inverse passes that near. Only chains whose
# top driver's name matches NEAR_LOAD_SOURCES are judged. With NEAR_LOAD_TOP
# at 0 a load whose nearest fit is the top driver's own net goes to a new
# buffer or inverter beside that driver instead, so the driver sees one more
# input and not the loads' wire.

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^INV} [[$inst getMaster] getName]]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# clock nets carry the clock rule, and the scan enable tree is untouchable
proc movable {net} {
  return [expr {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && [$net getNonDefaultRule] eq "NULL"}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# chain above a driver: net, driver place, inversion, path to the driver
proc chain_above {driver} {
  set chain {}
  set inverted 0
  set path 0
  while {[llength $chain] < 16} {
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      break
    }
    set input [repeater_input $inst]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
    set upper [driver_of $net]
    if {$upper eq "NULL" || ![movable $net]} {
      break
    }
    set path [expr {$path + [distance [pin_xy $upper] [pin_xy $input]] + [distance [pin_xy $input] [pin_xy $driver]]}]
    set inverted [expr {$inverted ^ [is_inverter $inst]}]
    lappend chain [list $net [pin_xy $upper] $inverted $path]
    set driver $upper
  }
  return $chain
}

proc detoured_loads {} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set slack [expr {$::env(NEAR_LOAD_SLACK) * $units}]
  set near [expr {$::env(NEAR_LOAD_REACH) * $units}]
  set moves {}
  foreach net [[ord::get_db_block] getNets] {
    if {![movable $net]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      continue
    }
    set chain {}
    set driver_xy [pin_xy $driver]
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[$load getMTerm] getName] in {SI SE}} {
        continue
      }
      if {$chain eq {}} {
        set chain [chain_above $driver]
        if {$chain eq {}} {
          break
        }
        set top [[driver_of [lindex $chain end 0]] getInst]
        if {![regexp $::env(NEAR_LOAD_SOURCES) [string map {\\ {}} [$top getName]]]} {
          break
        }
      }
      set load_xy [pin_xy $load]
      set own [distance $driver_xy $load_xy]
      set best {0 {} 1 {}}
      set top_net [lindex $chain end 0]
      foreach link $chain {
        lassign $link upper upper_xy inverted path
        set reach [distance $upper_xy $load_xy]
        set found [dict get $best $inverted]
        if {$reach <= $near && $path + $own > 1.5 * $reach + $slack && ($found eq "" || $reach < [lindex $found 1])} {
          set beside [expr {!$::env(NEAR_LOAD_TOP) && $upper eq $top_net}]
          dict set best $inverted [list $upper $reach [expr {($path + $own) / double($units)}] $inverted $beside]
        }
      }
      if {[dict get $best 0] ne ""} {
        lappend moves [list $load {*}[dict get $best 0]]
      } elseif {[dict get $best 1] ne ""} {
        lappend moves [list $load {*}[dict get $best 1]]
      }
    }
  }
  return $moves
}

# repeaters left without loads go, and then those that fed only them
proc remove_idle_repeater {net} {
  if {[$net getBTermCount] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
    return 0
  }
  set inst [$driver getInst]
  set input [repeater_input $inst]
  set upper [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  set removed 1
  if {$upper ne "NULL"} {
    incr removed [remove_idle_repeater $upper]
  }
  return $removed
}

# returns the nets that took the loads
proc pull_near_loads {log} {
  set moves [detoured_loads]
  set file [open $log w]
  set block [ord::get_db_block]
  set inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set emptied {}
  set gained {}
  set inverters [dict create]
  set repeaters [dict create]
  set serial 0
  set repeater_serial 0
  foreach move $moves {
    lassign $move load upper reach path inverted beside
    set net [$load getNet]
    lappend emptied [$net getName]
    puts $file [format "%s/%s: %.1f um through the chain, %.1f um from the driver of %s%s%s" \
      [[$load getInst] getName] [[$load getMTerm] getName] $path \
      [expr {$reach / double([$block getDbUnitsPerMicron])}] [$upper getName] [expr {$inverted ? ", inverted" : ""}] \
      [expr {$beside ? ", through a repeater beside it" : ""}]]

    # top driver's net: one repeater for each polarity beside the driver
    if {$beside} {
      set key [list [$upper getName] $inverted]
      if {![dict exists $repeaters $key]} {
        while {[$block findInst near_load_repeater_$repeater_serial] ne "NULL"} {
          incr repeater_serial
        }
        set name near_load_repeater_$repeater_serial
        incr repeater_serial
        set inst [odb::dbInst_create $block [expr {$inverted ? $inverter : $buffer}] $name]
        set output [odb::dbNet_create $block ${name}_net]
        [$inst findITerm A] connect $upper
        [$inst findITerm Y] connect $output
        $inst setLocation {*}[pin_xy [driver_of $upper]]
        $inst setPlacementStatus PLACED
        dict set repeaters $key $output
      }
      set upper [dict get $repeaters $key]
      lappend gained [$upper getName]
      $load disconnect
      $load connect $upper
      continue
    }

    lappend gained [$upper getName]
    if {$inverted} {
      if {![dict exists $inverters [$upper getName]]} {
        # an earlier stage's inverters keep their names
        while {[$block findInst near_load_inverter_$serial] ne "NULL"} {
          incr serial
        }
        set index $serial
        incr serial
        set inst [odb::dbInst_create $block $inverter near_load_inverter_$index]
        set output [odb::dbNet_create $block near_load_inverter_${index}_net]
        [$inst findITerm A] connect $upper
        [$inst findITerm Y] connect $output
        $inst setLocation {*}[pin_xy $load]
        $inst setPlacementStatus PLACED
        dict set inverters [$upper getName] $output
      }
      set upper [dict get $inverters [$upper getName]]
    }
    $load disconnect
    $load connect $upper
  }
  close $file

  # a net may have gone with an idle repeater further down the list
  set removed 0
  foreach name [lsort -unique $emptied] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      incr removed [remove_idle_repeater $net]
    }
  }
  puts "near loads: [llength $moves] loads moved up their repeater chains, [dict size $inverters] inverters and [dict size $repeaters] repeaters beside top drivers added, $removed idle repeaters removed (list in $log)"
  return [lsort -unique $gained]
}

proc hold_nets {names value} {
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch $value
    }
  }
}
