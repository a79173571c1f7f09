# Sourced by the patch stage on the strip outline, before hold repair. The clock part reads the flow's own
# timing on the extracted wires, so it comes before any net is changed.
set unit [$block getDbUnitsPerMicron]

# PORT REGISTERS' CLOCK SPREAD (strip outline)
# In signoff-strip-2, 4 of the 1,421 clk_core port registers arrived up to 54.7 ps after the mean clock
# arrival at SS (50.3 ps at TT), against 50; they hang on the lookup's latest leaves, which the trim stage
# had already swapped to SLVT. Each port register more than 45 ps after the mean in the flow's own timing at
# SS moves its clock pin to another leaf of the same clock root (the same clock gate or the same port)
# within 25 um whose registers arrive early enough to bring it to 38 ps after the mean; the wires of both
# leaf nets are removed and routed again.
proc patch_clock_root {inst} {
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL"} {
      error "strip patch: clock net [$net getName] has no driver"
    }
    set inst $next
  }
  return [$inst getName]
}
proc patch_clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
# Each leaf: a clock net driven by a buffer that drives registers, with its root, place, mean arrival of
# its first eight registers at SS, and load count.
proc patch_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [patch_clock_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set sinks {}
  set macro 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
      set macro [expr {$macro || [[[$iterm getInst] getMaster] isBlock]}]
    }
  }
  # Branches that clock a macro keep their own latency and take no register.
  if {![llength $sinks] || $macro} {
    continue
  }
  set sum 0.0
  foreach iterm [lrange $sinks 0 7] {
    set sum [expr {$sum + [patch_arrival $iterm]}]
  }
  lassign [$driver getLocation] x y
  dict set leaves [$net getName] [list [patch_clock_root $driver] [expr {$x / double($unit)}] \
    [expr {$y / double($unit)}] [expr {$sum / min(8, [llength $sinks])}] [llength $sinks] $net]
}
lassign [::clock_arrival::measure clk_core] name port_pins means
set mean [expr {[dict get $means slow] * 1e12}]
set moved 0
dict for {pin corners} $port_pins {
  if {![dict exists $corners slow]} {
    continue
  }
  set offset [expr {[dict get $corners slow] * 1e12 - $mean}]
  if {$offset <= 45} {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set old [$iterm getNet]
  if {![dict exists $leaves [$old getName]]} {
    puts [format "PATCH: port register %s %.1f ps after the mean at SS is not on a register leaf" \
      [get_full_name $pin] $offset]
    continue
  }
  set root [lindex [dict get $leaves [$old getName]] 0]
  set arrival [patch_arrival $iterm]
  # The leaf's registers should arrive about (offset - 38) ps earlier than this one does now.
  set target [expr {$arrival - ($offset - 38)}]
  lassign [$inst getLocation] rx ry
  set rx [expr {$rx / double($unit)}]
  set ry [expr {$ry / double($unit)}]
  set best ""
  set best_arrival -1
  dict for {leaf data} $leaves {
    lassign $data leaf_root lx ly leaf_arrival loads net
    if {$leaf eq [$old getName] || $leaf_root ne $root || $loads >= 30
        || abs($lx - $rx) + abs($ly - $ry) > 25 || $leaf_arrival > $target} {
      continue
    }
    if {$leaf_arrival > $best_arrival} {
      set best $leaf
      set best_arrival $leaf_arrival
    }
  }
  if {$best eq ""} {
    puts [format "PATCH: port register %s %.1f ps after the mean at SS, no leaf of %s within reach" \
      [get_full_name $pin] $offset $root]
    continue
  }
  set new [lindex [dict get $leaves $best] 5]
  dict set leaves $best [lreplace [dict get $leaves $best] 4 4 [expr {[lindex [dict get $leaves $best] 4] + 1}]]
  $iterm disconnect
  $iterm connect $new
  foreach net [list $old $new] {
    dict set extra_nets [$net getName] $net
  }
  incr moved
  puts [format "PATCH: port register %s %.1f ps after the mean at SS: clock from %s (%.1f ps) to %s (%.1f ps)" \
    [get_full_name $pin] $offset [$old getName] $arrival $best $best_arrival]
}
puts "PATCH: $moved port registers moved to earlier clock leaves"

# SETUP OF THE WRITE PORT'S CLOCK-GATE ENABLE (strip outline; sourced by the patch stage)
# In strip-8 one endpoint failed setup at SS: dram_w_ready to u_evacuator.u_dram_write.u_port_gate.u_cell/ENA
# (-109.8 ps in signoff-strip-2, -125.4 ps in the flow's own timing). The port (389, 0) um and the clock gate
# (353, 9) lie at the south edge, but the gates between them were placed in the middle of the die near
# (167, 74), where the write unit's state meets: dram_w_ready took 290 ps of buffered wire to reach them and
# the enable another 90 ps to come back. Every other input of those gates arrives at least 96 ps early there.
# The patch copies the two gates on each of dram_w_ready's paths (the inverter and AOI21, the AND4 and OR2)
# next to the clock gate, fed from the port's buffer chain before it leaves the edge; moves the AO21 that
# drives the enable beside the clock gate; removes the wire buffer in front of the enable; and gives each
# signal from the middle of the die that now reaches the copies one buffer on the way. The original gates
# keep their other loads, so the logic is unchanged.
set gate_name u_evacuator.u_dram_write.u_port_gate.u_cell

proc strip_inst {name function} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "strip patch: no instance $name"
  }
  if {![string match ${function}_ASAP7_75t_* [[$inst getMaster] getName]]} {
    error "strip patch: $name is a [[$inst getMaster] getName], not a $function"
  }
  return $inst
}
proc strip_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "strip patch: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}
proc strip_place {inst x y} {
  set unit [$::block getDbUnitsPerMicron]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
}

set gate [strip_inst $gate_name ICGx1]
set inv [strip_inst _258957_ INVx1]
set aoi [strip_inst _260899_ AOI21x1]
set and4 [strip_inst _260896_ AND4x1]
set or2 [strip_inst _260897_ OR2x2]
set ao21 [strip_inst _260900_ AO21x2]
set enable_buffer [strip_inst wire1870 BUFx16f]
set port_buffer [strip_inst wire4865 BUFx16f]

# The enable must come through the wire buffer from the AO21, and dram_w_ready must reach both copied paths.
set enable [strip_net $ao21 Y]
if {[strip_net $enable_buffer A] ne $enable || [strip_net $gate ENA] ne [strip_net $enable_buffer Y]} {
  error "strip patch: the enable does not run AO21 -> wire1870 -> ENA"
}
set port_tap [strip_net $port_buffer Y]
lassign [$gate getLocation] gx gy
set gx [expr {$gx / double($unit)}]
set gy [expr {$gy / double($unit)}]
puts [format "PATCH: strip clock gate at (%.1f, %.1f) um" $gx $gy]

# The wire buffer in front of the enable goes; the AO21 moves beside the clock gate.
set ena_net [strip_net $gate ENA]
[$gate findITerm ENA] disconnect
$enable_buffer setPlacementStatus PLACED
odb::dbInst_destroy $enable_buffer
odb::dbNet_destroy $ena_net
[$gate findITerm ENA] connect $enable
strip_place $ao21 [expr {$gx - 2}] [expr {$gy + 2}]

proc strip_copy {name source x y} {
  set inst [odb::dbInst_create $::block [$source getMaster] $name]
  strip_place $inst $x $y
  return $inst
}
proc strip_new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}
set inv_copy [strip_copy patch_enable_inv $inv [expr {$gx + 2}] [expr {$gy + 2}]]
set aoi_copy [strip_copy patch_enable_aoi21 $aoi [expr {$gx}] [expr {$gy + 4}]]
set and4_copy [strip_copy patch_enable_and4 $and4 [expr {$gx + 2}] [expr {$gy + 6}]]
set or2_copy [strip_copy patch_enable_or2 $or2 [expr {$gx}] [expr {$gy + 6}]]

# dram_w_ready from the port's buffer chain into both copied paths.
[$inv_copy findITerm A] connect $port_tap
[$and4_copy findITerm D] connect $port_tap
set n [strip_new_net patch_enable_inv_y]
[$inv_copy findITerm Y] connect $n
[$aoi_copy findITerm A2] connect $n
set n [strip_new_net patch_enable_and4_y]
[$and4_copy findITerm Y] connect $n
[$or2_copy findITerm A] connect $n
# The copies' other inputs are the originals' nets.
foreach {copy original pin} [list $aoi_copy $aoi A1 $aoi_copy $aoi B $and4_copy $and4 A $and4_copy $and4 B \
    $and4_copy $and4 C $or2_copy $or2 B] {
  [$copy findITerm $pin] connect [strip_net $original $pin]
}
# The AO21 takes the copies' outputs in place of the originals'.
foreach {pin copy} [list B $aoi_copy A1 $or2_copy] {
  [$ao21 findITerm $pin] disconnect
  set n [strip_new_net patch_enable_[string tolower $pin]]
  [$copy findITerm Y] connect $n
  [$ao21 findITerm $pin] connect $n
}

# Each input that now runs from the middle of the die to the copies or the moved AO21 gets one buffer
# halfway, on the pins at the clock gate only.
set far {}
foreach {inst pin} [list $aoi_copy A1 $aoi_copy B $and4_copy A $and4_copy B $and4_copy C $or2_copy B $ao21 A2] {
  set net [strip_net $inst $pin]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "strip patch: net [$net getName] has no driver"
  }
  lassign [$driver getAvgXY] found dx dy
  set dx [expr {$dx / double($unit)}]
  set dy [expr {$dy / double($unit)}]
  if {abs($dx - $gx) + abs($dy - $gy) > 60} {
    dict lappend far [$net getName] "[$inst getName]/$pin" [list $dx $dy]
  }
}
foreach {name entries} $far {
  set pins {}
  foreach {pin place} $entries {
    lappend pins $pin
    lassign $place dx dy
  }
  set x [expr {($dx + $gx) / 2.0}]
  set y [expr {($dy + $gy) / 2.0}]
  insert_buffer -load_pins [get_pins $pins] -buffer_cell BUFx6f_ASAP7_75t_L -location [list $x $y] \
    -buffer_name patch_enable_buffer -net_name patch_enable_net
  puts [format "PATCH: strip enable input %s buffered at (%.1f, %.1f) um for %s" $name $x $y $pins]
}
puts "PATCH: strip enable gates copied next to the clock gate"

