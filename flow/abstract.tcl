file mkdir [file dirname $::env(VIEW_OUT)]
set_thread_count $::env(THREADS)

read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# supply pins on the grid layers
# the grid's pins are on M9 only. Its M8 straps are added as pins too, and
# the M8 and M9 wires and vias are taken out of this session's copy of the
# block, so that the abstract blocks M1 to M7 and leaves M8 and M9 to the
# top's grid.
set grid_layers {M8 M9}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "abstract: the block has no $name pin"
  }
  set pin [odb::dbBPin_create $bterm]
  set straps 0
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getTopLayer] getName] in $grid_layers} {
          odb::dbSBox_destroy $box
        }
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ni $grid_layers} {
        continue
      }
      if {[$layer getName] eq "M8"} {
        odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
      odb::dbSBox_destroy $box
    }
  }
  if {$straps == 0} {
    error "abstract: $name has no M8 strap"
  }
  $pin setPlacementStatus FIRM
  puts "abstract: $name gets $straps M8 straps as pins"
}

write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)

exit
