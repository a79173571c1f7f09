# SETUP OF THE WRITE PORT'S CLOCK-GATE ENABLE
# Sourced by the patch stage on both outlines, before hold repair. dram_w_ready reaches the enable of the
# write port's clock gate through gates that are placed in the middle of the die, where the write unit's state
# meets, while the port and the clock gate both lie at the south edge, and the clock gate is clocked about
# 140 ps before the registers that stand for the port budget. Revision 3's routed base outline read -36.1 ps
# there after the swap stage, and the strip outline of revision 2 -125.4 ps (strip-8, patch_strip.tcl).
# Every gate on a path from dram_w_ready to the enable is copied next to the clock gate, in the order of the
# path, and the copies are fed from the port's buffer chain where it is nearest the clock gate. The enable
# takes the last copy's output; the originals keep their other loads, and the buffers and gates that are left
# with no load are removed, so the logic is unchanged. Each other input of a copy comes from its driver in the
# middle of the die, over one BUFx16f beside that driver where it lies more than 60 um away.
set enable_gate [$block findInst u_evacuator.u_dram_write.u_port_gate.u_cell]
set enable_port [$block findBTerm dram_w_ready]
if {$enable_gate eq "NULL" || $enable_port eq "NULL"} {
  error "enable patch: no clock gate or no dram_w_ready"
}
set unit [$block getDbUnitsPerMicron]
lassign [$enable_gate getLocation] gx gy
set gx [expr {$gx / double($unit)}]
set gy [expr {$gy / double($unit)}]

proc enable_distance {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [expr {abs($x / double($::unit) - $::gx) + abs($y / double($::unit) - $::gy)}]
}

# CONE
# The gates between the port and the enable: those in the enable's fan-in that dram_w_ready reaches.
set fanout {}
set front [list [$enable_port getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [is_sequential $inst] || [dict exists $fanout [$inst getName]]} {
        continue
      }
      dict set fanout [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set front $next
}
set enable_net [pin_net $enable_gate ENA]
set last [chain_source $enable_net]
if {$last eq "NULL" || ![dict exists $fanout [$last getName]]} {
  error "enable patch: dram_w_ready does not reach the gate that drives the enable"
}
set cone {}
set front [list $last]
while {[llength $front]} {
  set next {}
  foreach inst $front {
    if {[dict exists $cone [$inst getName]]} {
      continue
    }
    dict set cone [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set source [chain_source [$iterm getNet]]
      if {$source ne "NULL" && [dict exists $fanout [$source getName]] && ![is_sequential $source]} {
        lappend next $source
      }
    }
  }
  set front $next
}
if {[dict size $cone] > 8} {
  error "enable patch: [dict size $cone] gates between dram_w_ready and the enable"
}
puts "PATCH: enable cone [lsort [dict keys $cone]]"

# COPIES
# A copy's inputs are placed before its outputs are wired, so each copy's output net is made first.
set copies {}
set row 0
foreach {name inst} $cone {
  set copy [odb::dbInst_create $block [$inst getMaster] patch_enable_[incr row]]
  $copy setPlacementStatus PLACED
  $copy setLocation [expr {round(($gx + 2 * ($row % 2)) * $unit)}] [expr {round(($gy + 2 + 2 * ($row / 2)) * $unit)}]
  dict set copies $name $copy
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [odb::dbNet_create $block patch_enable_net_$row]
      $net setSigType SIGNAL
      [$copy findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
}
set far {}
foreach {name inst} $cone {
  set copy [dict get $copies $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set chain [buffer_chain [$iterm getNet]]
    set source [chain_source [$iterm getNet]]
    if {$source ne "NULL" && [dict exists $copies [$source getName]]} {
      # From the copy of its source gate.
      set driver [net_driver [lindex $chain end]]
      set from [[dict get $copies [$source getName]] findITerm [[$driver getMTerm] getName]]
      [$copy findITerm $pin] connect [$from getNet]
      continue
    }
    # From the net of the chain whose driving cell lies nearest the clock gate. A port keeps its input buffer
    # as its only load.
    set best [lindex $chain 0]
    set best_distance 1e9
    foreach net $chain {
      set driver [net_driver $net]
      if {$driver ne "NULL" && [enable_distance $driver] < $best_distance} {
        set best $net
        set best_distance [enable_distance $driver]
      }
    }
    [$copy findITerm $pin] connect $best
    if {$best_distance > 60 && $best_distance < 1e9} {
      dict lappend far [$best getName] "[$copy getName]/$pin"
    }
    puts [format "PATCH: enable copy %s/%s takes %s (driver %.1f um from the clock gate)" [$copy getName] $pin \
      [$best getName] $best_distance]
  }
}

# ENABLE
# The enable takes the last copy's output. The buffers in front of the old enable, and every original that is
# then left with no load, are removed; the nets that lose a pin are routed again (extra_nets).
set driver [net_driver [lindex [buffer_chain $enable_net] end]]
set new_enable [[[dict get $copies [$last getName]] findITerm [[$driver getMTerm] getName]] getNet]
[$enable_gate findITerm ENA] disconnect
[$enable_gate findITerm ENA] connect $new_enable
set removed [remove_loadless [list [$enable_net getName]] $cone]
puts "PATCH: enable from [$new_enable getName], $removed buffers and gates without load removed"

# Each input that runs from the middle of the die to the copies gets one BUFx16f beside its driver, which
# drives the long wire as the removed wire buffers did.
foreach {name pins} $far {
  set net [$block findNet $name]
  set driver [net_driver $net]
  lassign [$driver getAvgXY] found dx dy
  set dx [expr {$dx / double($unit)}]
  set dy [expr {$dy / double($unit)}]
  set x [expr {$dx + 0.05 * ($gx - $dx)}]
  set y [expr {$dy + 0.05 * ($gy - $dy)}]
  insert_buffer -load_pins [get_pins $pins] -buffer_cell BUFx16f_ASAP7_75t_L -location [list $x $y] \
    -buffer_name patch_enable_buffer -net_name patch_enable_wire
  puts [format "PATCH: enable input %s buffered at (%.1f, %.1f) um for %s" $name $x $y $pins]
}
puts "PATCH: enable gates copied next to the clock gate"
