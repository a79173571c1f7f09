# Sourced by the patch stage on the strip outline of RTL revision 2, after the clock part (patch_clock.tcl) and
# before hold repair, up to commit 9292a6a. It names that netlist's cells; patch_enable.tcl finds them by
# tracing and serves both outlines since.
set unit [$block getDbUnitsPerMicron]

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
# The copies' other inputs are the originals' nets. Where such a net is driven through a chain of buffers,
# the copy takes the signal from the net of the chain whose driver lies nearest the clock gate: the AOI21's
# B input came over two wire buffers from a driver beside the clock gate and ran on to the original at
# (168, 74) um, and the copy 38 um east of the last buffer lengthened that net to two loads over the slew
# limit at SS (_260899_/B 375.3 ps and _195179_/A 336.4 ps, signoff-strip-4).
proc strip_source {net} {
  set best $net
  set best_distance 1e9
  for {set hops 0} {$hops < 8} {incr hops} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {(abs($dx / double($::unit) - $::gx) + abs($dy / double($::unit) - $::gy))}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
    set inst [$driver getInst]
    if {![regexp {^BUFx[0-9a-z]+_ASAP7_75t_} [[$inst getMaster] getName]]} {
      break
    }
    set net [strip_net $inst A]
  }
  return $best
}
foreach {copy original pin} [list $aoi_copy $aoi A1 $aoi_copy $aoi B $and4_copy $and4 A $and4_copy $and4 B \
    $and4_copy $and4 C $or2_copy $or2 B] {
  set net [strip_net $original $pin]
  set source [strip_source $net]
  [$copy findITerm $pin] connect $source
  if {$source ne $net} {
    puts "PATCH: strip enable copy [$copy getName]/$pin takes [$source getName], ahead of the buffers that drive [$net getName]"
  }
}
# The AO21 takes the copies' outputs in place of the originals'.
foreach {pin copy} [list B $aoi_copy A1 $or2_copy] {
  [$ao21 findITerm $pin] disconnect
  set n [strip_new_net patch_enable_[string tolower $pin]]
  [$copy findITerm Y] connect $n
  [$ao21 findITerm $pin] connect $n
}

# Each input that now runs from the middle of the die to the copies or the moved AO21 gets one BUFx16f
# beside its driver, which drives the long wire as the removed wire buffer did (about 90 ps for 190 um).
# In patch-3 one BUFx6f halfway left the NAND2x1 that drives the AO21's A2 input 120 um of wire to drive
# (256 ps, then 91 ps in the buffer): -145.2 ps at the final stage.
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
  # 5% of the way from the driver: a few microns, clear of the driver's own cell.
  set x [expr {$dx + 0.05 * ($gx - $dx)}]
  set y [expr {$dy + 0.05 * ($gy - $dy)}]
  insert_buffer -load_pins [get_pins $pins] -buffer_cell BUFx16f_ASAP7_75t_L -location [list $x $y] \
    -buffer_name patch_enable_buffer -net_name patch_enable_net
  puts [format "PATCH: strip enable input %s buffered at (%.1f, %.1f) um for %s" $name $x $y $pins]
}
puts "PATCH: strip enable gates copied next to the clock gate"

