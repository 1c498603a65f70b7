set platform $::env(FLOW_HOME)/platforms/asap7
set prefix $::env(PICTURE_PREFIX)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# display controls and highlights need the interactive viewer, so the grid
# and the cells of other units are deleted from this session instead, and
# each unit gets a picture of its own. Nothing here is written back.
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    $net destroySWires
  }
}
foreach inst [$block getInsts] {
  if {[$inst isEndCap] || [string match TAPCELL* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
save_image -resolution 0.12 ${prefix}_all.png

foreach unit {u_ingress u_write u_read u_egress} {
  set kept {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match $unit* [$inst getName]]} {
      lappend kept [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus UNPLACED
    }
  }
  save_image -resolution 0.12 ${prefix}_$unit.png
  foreach entry $kept {
    [lindex $entry 0] setPlacementStatus [lindex $entry 1]
  }
}

exit
