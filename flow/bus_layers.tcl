# bus layers
# the nets of a bus without a station: from each source register's output
# through the repeaters that drive it on, up to the first logic cell
proc bus_nets {pattern} {
  set block [ord::get_db_block]
  set pending {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pending [$iterm getNet]
        }
      }
    }
  }
  set nets [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [dict keys $nets]
}

# the lookup requests cross the die from each port strip to the lookup
# logic by the north edge, with no station on the way. The plan wants half
# their wire on M4 to M7, where the repeaters' stages are fastest, so the
# router is held to BUS_LAYERS for them; pins may still be reached below.
proc keep_buses_up {} {
  set nets [bus_nets {^u_ingress\d\.lookup_request_(da|valid)}]
  if {[llength $nets] == 0} {
    error "bus layers: no lookup request nets found"
  }
  keep_to_layers $nets $::env(BUS_LAYERS)
  puts "bus layers: [llength $nets] lookup request nets kept to $::env(BUS_LAYERS)"
}
