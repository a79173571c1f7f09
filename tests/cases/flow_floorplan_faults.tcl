read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}
set die [$block getDieArea]
foreach macro $macros {
  $macro setPlacementStatus PLACED
}

switch $::env(FAULT) {
  macro_rotated {
    [lindex $macros 0] setOrient R90
  }
  macro_overlap {
    lassign [[lindex $macros 1] getLocation] x y
    [lindex $macros 0] setLocation $x $y
  }
  macro_in_notch {
    [lindex $macros 0] setLocation [expr {[$die xMax] - 60 * $dbu}] [expr {[$die yMax] - 60 * $dbu}]
  }
  cell_in_notch {
    [lindex $cells 0] setLocation [expr {[$die xMax] - 20 * $dbu}] [expr {[$die yMax] - 20 * $dbu}]
  }
  supply_open {
    [[lindex $cells 0] findITerm VDD] disconnect
  }
  pin_side {
    set pin [lindex [[$block findBTerm map_lkp_valid] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer M4] [expr {100 * $dbu}] 0 [expr {100 * $dbu + 24}] 200
  }
  signal_layer {
    set_routing_layers -signal M2-M8
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}
foreach macro $macros {
  $macro setPlacementStatus FIRM
}
write_db $::env(FAULTY)
