# stage checks
# each stops the run with an error that names what it found.

proc fail {message} {
  puts "FAIL $message"
  error $message
}

# messages of one command, written to a log of their own
proc run_logged {log script} {
  file delete $log
  log_begin $log
  set status [catch {uplevel 1 $script} result options]
  log_end
  if {![file readable $log]} {
    fail "no log $log was written"
  }
  if {$status} {
    return -options $options $result
  }
  set handle [open $log]
  set lines [split [read $handle] "\n"]
  close $handle
  return $lines
}

proc warnings_in {lines} {
  return [lsearch -all -inline -regexp $lines {(?i)^\s*\[?(warning|error)}]
}

# constraints
# the timer only warns where a collection of the SDC comes back empty, so
# every warning while the file is read stops the run.
proc read_constraints {sdc log} {
  set lines [run_logged $log [list read_sdc $sdc]]
  set found [warnings_in $lines]
  if {[llength $found] > 0} {
    fail "constraints $sdc: [llength $found] warnings, first: [lindex $found 0] (all in $log)"
  }
  puts "constraints: $sdc read without warnings"
}

# check_setup prints nothing on clean constraints. Every line past the
# session's first is taken as a finding, so that a message in a form not
# foreseen here stops the run too.
proc check_constraints {log} {
  set lines [run_logged $log {check_setup -verbose}]
  set found {}
  foreach line [lrange $lines 1 end] {
    if {[string trim $line] ne ""} {
      lappend found $line
    }
  }
  if {[llength $found] > 0} {
    fail "check_setup: [lindex $found 0] ([llength $found] lines in $log)"
  }
  puts "constraints: check_setup clean"
}

# macros
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set macros {}
  set misses {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    # the database calls the status FIXED of DEF firm or locked
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend misses "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend misses "$name is not inside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend misses "$name at $x $y is off the manufacturing grid of $grid"
    }
    if {($x - [$core xMin]) % $site_width != 0} {
      lappend misses "$name at $x is off the site grid of $site_width"
    }
  }
  foreach first $macros {
    lassign $first name x0 y0 x1 y1
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
      lassign $second other u0 v0 u1 v1
      if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
        lappend misses "$name overlaps $other"
      }
    }
  }
  if {[llength $macros] == 0} {
    fail "macros: none in the design"
  }
  if {[llength $misses] > 0} {
    fail "macros: [llength $misses] faults: [join [lrange $misses 0 9] {; }]"
  }
  puts "macros: [llength $macros] fixed, inside the core, on grid and apart"
}

# supplies
# every supply pin of a cell or macro must be on a supply net, and each
# supply net must form one grid.
proc check_supplies {} {
  set block [ord::get_db_block]
  set misses {}
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend misses "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
      } elseif {[$net getSigType] ne $type} {
        lappend misses "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName] of type [$net getSigType]"
      }
    }
  }
  if {[llength $misses] > 0} {
    fail "supplies: [llength $misses] of $pins supply pins unconnected: [join [lrange $misses 0 9] {; }]"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "supplies: check_power_grid on $net: $message"
    }
  }
  puts "supplies: $pins supply pins connected, VDD and VSS grids whole"
}
