if {$::env(VARIANT) eq "strip"} {
  set input $::env(FLOW_OUT)/1_netlist.odb
} else {
  set input $::env(FLOW_SYNTH)/1_synth.odb
}
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/outline.tcl

# DIE AND ROWS
# The core is the L itself, so no row enters the notch.
set right [expr {$width - $margin}]
set top [expr {$height - $margin}]
set wall_x [expr {$notch_x - $margin}]
set wall_y [expr {$notch_y - $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width 0 $width $height 0 $height] \
  -core_area [list $margin $margin $right $margin $right $wall_y $wall_x $wall_y $wall_x $top $margin $top]
source $platform/openRoad/make_tracks.tcl

# ROUTING LAYERS
# Signals stay on M2 to M7; M8 and M9 belong to the chip's supply.
set_routing_layers -signal M2-M7 -clock M4-M7

# NOTCH KEEP-OUT
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set notch [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
odb::dbBlockage_create $block {*}$notch
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$notch
}

puts [format "outline %s: W %.3f H %.3f, notch from x %.3f y %.3f" $variant $width $height $notch_x $notch_y]
write_db $out/2_1_floorplan.odb
