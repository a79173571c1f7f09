set input $::env(FLOW_OUT)/2_1_floorplan.odb
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/outline.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The macros of one kind in one unit, by instance name.
proc macros_of {master unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string first "$unit." [$inst getName]] == 0} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Place one macro with its lower left corner at (x, y) and return its bounding box in um.
# The pins of every macro lie on its west edge, so R0 faces them west and MY east.
proc put {name x y orientation} {
  set pair [expr {2 * 0.27}]
  set y [expr {$::margin + floor(($y - $::margin) / $pair + 1e-6) * $pair}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu $::dbu
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

proc width_of {master} {
  return [expr {[[[ord::get_db] findMaster $master] getWidth] / $::dbu}]
}
proc height_of {master} {
  return [expr {[[[ord::get_db] findMaster $master] getHeight] / $::dbu}]
}

set count [macros_of fakeregfile_128x64 u_count_unit]
set forward [macros_of fakeram_256x64 u_lookup]
set scanner [macros_of fakeram_256x64 u_zone_scanner]
set build [macros_of fakeram7_64x256 u_beat_path]
if {[llength $count] != 4 || [llength $forward] != 4 || [llength $scanner] != 4 || [llength $build] != 2} {
  error "expected 4 count, 4 forwarding, 4 scanner and 2 build-buffer macros, found [llength $count], [llength $forward], [llength $scanner], [llength $build]"
}
# place_macro moves a macro by up to a track to line its pins up, so edges keep half a micron of room.
set right [expr {$width - $margin - 0.5}]
set top [expr {$height - $margin - 0.5}]
set wall_y [expr {$notch_y - $margin - 0.5}]

# SOUTH BAR, WEST END
# Count banks along the south edge, each with its pipeline east of its pins. The four banks draw 8.5 mW
# each, and packed into the corner 25 um apart they gave VSS 4.65% of drop there (signoff-2), so they
# are spread 38 um apart from under the first column of VSS bumps (x = 26.68 um) and end west of the
# read channel's pins.
set pitch 38.0
set x [expr {round((26.68 - [width_of fakeregfile_128x64] / 2) / $site_width) * $site_width}]
foreach name $count {
  set box [put $name $x $margin MY]
  set x [expr {$x + $pitch}]
}
if {[lindex $box 2] > $width / 2 - 45.0} {
  error "count banks reach x = [lindex $box 2] um, into the read channel's pins"
}

# SOUTH BAR, EAST END
# Build buffer in the corner under the notch, pins west towards the packer. The scanner pair west of it
# faces a channel of its own, and leaves a wider one for the build buffer's 515 pins.
set wide [expr {240 * $site_width}]
set narrow [expr {80 * $site_width}]
set ram7_w [width_of fakeram7_64x256]
set ram7_h [height_of fakeram7_64x256]
set ram_w [width_of fakeram_256x64]
set ram_h [height_of fakeram_256x64]
set x [expr {$right - $ram7_w}]
foreach name [lreverse $build] {
  set box [put $name $x [expr {$wall_y - $ram7_h}] R0]
  set x [expr {[lindex $box 0] - $wide - $ram7_w}]
}
set x [expr {[lindex $box 0] - $wide - $ram_w}]
set box [put [lindex $scanner 3] $x [expr {$wall_y - $ram_h}] R0]
set x [expr {[lindex $box 0] - $narrow - $ram_w}]
put [lindex $scanner 2] $x [expr {$wall_y - $ram_h}] MY

# NORTH ARM
# Six macros along the north edge, west of the strip so that both outlines keep them: facing pairs share a
# channel, and the pairs stand back to back.
set back [expr {20 * $site_width}]
set span [expr {$strip_x - $margin - 2.0 - $margin}]
set channel [expr {floor(($span - 6 * $ram_w - 2 * $back) / 3 / $site_width) * $site_width}]
set x $margin
set y [expr {$top - $ram_h}]
foreach {west east} [list {*}$forward [lindex $scanner 0] [lindex $scanner 1]] {
  set box [put $west $x $y MY]
  set box [put $east [expr {[lindex $box 2] + $channel}] $y R0]
  set x [expr {[lindex $box 2] + $back}]
}
puts "north arm channels $channel um"

# HALOS AND TAPS
# Rows within 2 um of a macro are cut, so the channels carry routing only.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

write_db $out/2_2_macros.odb
