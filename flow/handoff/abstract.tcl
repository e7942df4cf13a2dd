read_db $::env(DESIGN)

# The rows' Metal1 rails end on the east edge as shapes of the VDD and VSS pins, one of them
# in the same pin as a TopMetal2 tap. The chip meets the block only at those taps, so each
# supply pin is written again with its TopMetal2 shapes alone.
set block [ord::get_db_block]
set layer [[$block getTech] findLayer $::env(SUPPLY_LAYER)]
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  foreach bpin [$bterm getBPins] {
    set kept {}
    set dropped 0
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        lappend kept [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        incr dropped
      }
    }
    if {$dropped == 0} {
      continue
    }
    odb::dbBPin_destroy $bpin
    if {[llength $kept] > 0} {
      set bpin [odb::dbBPin_create $bterm]
      foreach box $kept {
        odb::dbBox_create $bpin $layer {*}$box
      }
      $bpin setPlacementStatus FIRM
    }
    puts "abstract: $dropped $net shapes off $::env(SUPPLY_LAYER) left out"
  }
}

write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
