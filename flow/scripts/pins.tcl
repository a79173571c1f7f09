set input $::env(FLOW_OUT)/2_2_macros.odb
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/outline.tcl
set block [ord::get_db_block]

# Ports whose names match a pattern, in bus order.
proc ports {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend found [$bterm getName]
    }
  }
  return [lsort -dictionary $found]
}

# Spread pins along one edge from start to end (um), on the layer's tracks, at a pitch of whole tracks.
# Edges west and wall take the horizontal M4, south and north the vertical M5.
proc spread {names edge start end} {
  set count [llength $names]
  set track 0.048
  set offset 0.012
  set pitch [expr {max(3, floor(($end - $start) / max($count, 1) / $track)) * $track}]
  set first [expr {$offset + ceil(($start + ($end - $start - $pitch * ($count - 1)) / 2 - $offset) / $track) * $track}]
  set position $first
  foreach name $names {
    switch $edge {
      west { place_pin -pin_name $name -layer M4 -location [list 0.1 $position] -pin_size {0.2 0.024} }
      wall { place_pin -pin_name $name -layer M4 -location [list [expr {$::notch_x - 0.1}] $position] -pin_size {0.2 0.024} }
      south { place_pin -pin_name $name -layer M5 -location [list $position 0.1] -pin_size {0.024 0.2} }
      north { place_pin -pin_name $name -layer M5 -location [list $position [expr {$::height - 0.1}]] -pin_size {0.024 0.2} }
    }
    set position [expr {$position + $pitch}]
  }
  return [list $first [expr {$position - $pitch}]]
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc box_of {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend boxes [$inst getBBox]
    }
  }
  return $boxes
}

# WEST EDGE
# Count links and ownership below the half height, above the count banks; lookups above it, below the
# forwarding macros.
set count_top [tcl::mathfunc::max {*}[lmap box [box_of u_count_unit.*] {expr {[$box yMax] / $dbu}}]]
set forward_bottom [tcl::mathfunc::min {*}[lmap box [box_of u_lookup.*] {expr {[$box yMin] / $dbu}}]]
spread [concat [ports map_cnt0_*] [ports map_cnt1_*] [ports map_own_*]] west [expr {$count_top + 2}] [expr {$notch_y - 2}]
spread [concat [ports map_lkp_*] [ports map_rsp_*]] west [expr {$notch_y + 2}] [expr {$forward_bottom - 2}]

# SOUTH EDGE
# The read channel is centred under the middle with the core clock and reset at its centre; the write
# channel ends at the east corner.
set read [concat [ports dram_ar_*] [ports dram_r_*]]
set half [expr {[llength $read] / 2}]
set read [concat [lrange $read 0 [expr {$half - 1}]] clk_core rst_core_n [lrange $read $half end]]
set write [concat [ports dram_aw_*] [ports dram_w_*] [ports dram_b_*]]
set length [expr {[llength $read] * 3 * 0.048}]
spread $read south [expr {$width / 2 - $length / 2}] [expr {$width / 2 + $length / 2}]
set length [expr {[llength $write] * 3 * 0.048}]
spread $write south [expr {$width - 2 - $length}] [expr {$width - 2}]

# NORTH EDGE
# Scan and test ports, then the register port with its clock among them, west of 0.36 W.
set register [concat [ports reg_req] [ports reg_we] [ports reg_addr*] [ports reg_wdata*]]
set register [concat $register clk_reg rst_reg_n [ports reg_ack] [ports reg_rdata*]]
set test [concat [ports scan_in*] [ports scan_out*] [ports scan_en] [ports test_mode]]
spread [concat $test $register] north [expr {$margin + 2}] [expr {0.36 * $width}]

# NOTCH WALL
# Compression engine ports at the lower end of the wall. Only these move with the outline.
set engine [concat [ports cmp_grant_*] [ports cmp_done_*] [ports cmp_ack_*]]
set length [expr {[llength $engine] * 4 * 0.048}]
spread $engine wall [expr {$notch_y + $margin + 1}] [expr {$notch_y + $margin + 1 + $length}]

# Every port must have a place now.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}
write_db $out/2_3_pins.odb
