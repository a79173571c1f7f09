# Sourced by the patch stage on both outlines, before any net is changed: it reads the flow's own clock
# arrivals on the routed database's extracted wires.
set unit [$block getDbUnitsPerMicron]

# PORT REGISTERS' CLOCK SPREAD
# Sign-off holds the clk_core port registers within 50 ps of the mean clock arrival at every corner. The
# strip outline had 4 of 1,421 up to 54.7 ps after it at SS (signoff-strip-2), and on the base outline the
# whole-block route of patch-4 took the latest from 49.1 to 51.4 ps (signoff-6, signoff-7): they hang on the
# lookup's latest leaves, which the trim stage had already swapped to SLVT. Each port register more than
# 48 ps after the mean in the flow's own timing at SS moves its clock pin to another leaf of the same clock
# root (the same clock gate or the same port) within 40 um whose registers arrive early enough to bring it
# to 45 ps after the mean. The flow's measure read 4.4 ps more than sign-off's on the base outline (55.8
# against 51.4 ps on retrim-1) and 0.7 ps more on the strip outline (55.4 against 54.7 on strip-8).
# In patch-3 a reach of 25 um left 87 of the latest without a leaf. In the first route of patch-5 (late
# 46 ps, target 42 ps) no leaf took more than one register at a time into account, so that up to 18 went
# onto one leaf, whose delay grew with the load: the latest register read 66.7 ps after the mean in the
# retrim stage, against 55.4 before. So a leaf now takes at most 4 registers, and only if it arrives 6 ps
# (1.5 ps a register) before the target. On the base outline a start with that rule and a target of 42 ps
# moved registers up to 17 ps earlier, and hold repair needed 1,316 buffers on the paths that they launch
# (143 in the first start); with 48 and 45 ps it needed 881 on the base outline and 295 on the strip.
# The wires of both leaf nets are removed and routed again. The touch stage sets its own late and target
# offsets on the strip outline.
if {![info exists clock_late]} {
  set clock_late 48
  set clock_target 45
}
set clock_reach 40
set clock_leaf_cap 4
set clock_leaf_cost 1.5
set clock_added {}
# The split buffers' names: the touch stage, which runs this part again, sets its own prefix.
if {![info exists clock_prefix]} {
  set clock_prefix patch_clock
}
# The touch stage counts the wire from a leaf's buffer to a register that moves onto it: on the strip
# outline (signoff-strip-8) the latest port register sat 39 um from its new leaf's buffer and arrived 8 ps
# after that leaf's own registers, which lie within 12 um of it.
if {![info exists clock_wire_cost]} {
  set clock_wire_cost 0
}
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
  set branch 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    foreach output [$sink getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        set branch 1
      }
    }
    if {![string match BUF* [[$sink getMaster] getName]]} {
      lappend sinks $iterm
      set macro [expr {$macro || [[$sink getMaster] isBlock]}]
    }
  }
  # Branches that clock a macro keep their own latency and take no register. Nor does a net that also
  # drives clock buffers or gates: a register there loads every leaf below it. In patch-6 and patch-10 the
  # strip outline's branch net clknet_7_43__leaf_clk_core_regs, above the six leaves of the latest port
  # registers, took four registers 40 um away (its wire resistance rose from 3.6 to 5.4 kohm in the
  # extraction, patch-10): those leaves came out later, and the four registers had the clock-pin slew
  # misses (79.6 ps in signoff-strip-3, 112.2 ps in signoff-strip-4).
  if {![llength $sinks] || $macro || $branch} {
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

# BRANCH SPLIT
# A branch net whose far leaves hold at least 8 late port registers gives those leaves a buffer of their
# own, a copy of the branch buffer beside it and driven from the same net, so that each of the two nets
# drives about half of the leaves. On strip-8 every port register over 48 ps that no earlier leaf within
# reach could take (31 of 174 in the first start of this round) hung on the far leaves of
# clknet_7_43__leaf_clk_core_regs: 22 leaf buffers and a dummy load, 44 fF, whose leaf inputs arrive
# 20 ps after its nearest (to 439.8 ps, with 87 ps of slew, 35 um north of the branch buffer). The leaves
# taken are those on the branch net that arrive no earlier than the earliest leaf with a late register,
# and their registers do not move. The branch's parent net gains only a pin beside the branch buffer. The
# new nets lose their extracted wires in this session, so the split is made after the register moves,
# which read the arrivals.
set clock_split_count 8
set split_late {}
dict for {pin corners} $port_pins {
  if {![dict exists $corners slow] || [dict get $corners slow] * 1e12 - $mean <= $clock_late} {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set leaf_driver [patch_clock_driver [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
  if {$leaf_driver eq "NULL" || ![string match BUF* [[$leaf_driver getMaster] getName]]} {
    continue
  }
  set branch_net [[$leaf_driver findITerm A] getNet]
  set branch_driver [patch_clock_driver $branch_net]
  if {$branch_driver eq "NULL" || ![string match BUF* [[$branch_driver getMaster] getName]]} {
    continue
  }
  dict lappend split_late [$branch_net getName] [$leaf_driver getName]
}
set clock_splits {}
set split_leaves {}
dict for {branch_name late_buffers} $split_late {
  if {[llength $late_buffers] < $clock_split_count} {
    continue
  }
  set branch_net [$block findNet $branch_name]
  set leaf_inputs {}
  foreach iterm [$branch_net getITerms] {
    set sink [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$sink getMaster] getName]]} {
      dict set leaf_inputs [$sink getName] [patch_arrival $iterm]
    }
  }
  set threshold 1e9
  foreach leaf_buffer [lsort -unique $late_buffers] {
    set threshold [expr {min($threshold, [dict get $leaf_inputs $leaf_buffer])}]
  }
  set taken {}
  dict for {leaf_buffer arrival} $leaf_inputs {
    if {$arrival >= $threshold} {
      lappend taken $leaf_buffer
    }
  }
  # With clock_split_half (the touch stage), a split that would take over three quarters of the branch's
  # leaves takes the latest half of them instead, so that each of the two buffers drives about half: the
  # touch stage's first start on the strip outline (strip-11) would have moved 16 of 18 leaves from one
  # buffer to its copy.
  if {[info exists clock_split_half] && $clock_split_half && [llength $taken] > 0.75 * [dict size $leaf_inputs]} {
    set order [lsort -real -decreasing -stride 2 -index 1 $leaf_inputs]
    set taken [lmap {leaf arrival} [lrange $order 0 [expr {2 * ([dict size $leaf_inputs] / 2) - 1}]] {set leaf}]
  }
  if {[llength $taken] < 2 || [llength $taken] == [dict size $leaf_inputs]} {
    puts "PATCH: branch $branch_name: [llength $taken] of [dict size $leaf_inputs] leaves late, not split"
    continue
  }
  lappend clock_splits [list $branch_name [lsort $taken]]
  foreach leaf_buffer $taken {
    dict set split_leaves [[[[$block findInst $leaf_buffer] findITerm Y] getNet] getName] 1
  }
  puts [format "PATCH: branch %s: %d of %d leaves (inputs from %.1f ps at SS, %d late port registers) get a buffer of their own" \
    $branch_name [llength $taken] [dict size $leaf_inputs] $threshold [llength $late_buffers]]
}

set moved 0
set clock_changed {}
dict for {pin corners} $port_pins {
  if {![dict exists $corners slow]} {
    continue
  }
  set offset [expr {[dict get $corners slow] * 1e12 - $mean}]
  if {$offset <= $clock_late} {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set old [$iterm getNet]
  if {[dict exists $split_leaves [$old getName]]} {
    continue
  }
  if {![dict exists $leaves [$old getName]]} {
    puts [format "PATCH: port register %s %.1f ps after the mean at SS is not on a register leaf" \
      [get_full_name $pin] $offset]
    continue
  }
  set root [lindex [dict get $leaves [$old getName]] 0]
  set arrival [patch_arrival $iterm]
  # The leaf's registers should arrive about (offset - target) ps earlier than this one does now.
  set target [expr {$arrival - ($offset - $clock_target)}]
  lassign [$inst getLocation] rx ry
  set rx [expr {$rx / double($unit)}]
  set ry [expr {$ry / double($unit)}]
  set best ""
  set best_arrival -1
  dict for {leaf data} $leaves {
    lassign $data leaf_root lx ly leaf_arrival loads net
    set added [expr {[dict exists $clock_added $leaf] ? [dict get $clock_added $leaf] : 0}]
    # The wire from the leaf's buffer to the register, at clock_wire_cost ps a um (0 in the patch stage).
    set wire [expr {$clock_wire_cost * (abs($lx - $rx) + abs($ly - $ry))}]
    if {$leaf eq [$old getName] || $leaf_root ne $root || $loads >= 30 || $added >= $clock_leaf_cap
        || abs($lx - $rx) + abs($ly - $ry) > $clock_reach
        || $leaf_arrival + $clock_leaf_cap * $clock_leaf_cost + $wire > $target} {
      continue
    }
    if {$leaf_arrival + $wire > $best_arrival} {
      set best $leaf
      set best_arrival [expr {$leaf_arrival + $wire}]
    }
  }
  if {$best eq ""} {
    puts [format "PATCH: port register %s %.1f ps after the mean at SS, no leaf of %s within reach" \
      [get_full_name $pin] $offset $root]
    continue
  }
  set new [lindex [dict get $leaves $best] 5]
  dict incr clock_added $best
  dict set leaves $best [lreplace [dict get $leaves $best] 4 4 [expr {[lindex [dict get $leaves $best] 4] + 1}]]
  $iterm disconnect
  $iterm connect $new
  foreach net [list $old $new] {
    dict set extra_nets [$net getName] $net
    dict set clock_changed [$net getName] $net
  }
  incr moved
  puts [format "PATCH: port register %s %.1f ps after the mean at SS: clock from %s (%.1f ps) to %s (%.1f ps)" \
    [get_full_name $pin] $offset [$old getName] $arrival $best $best_arrival]
}
puts "PATCH: $moved port registers moved to earlier clock leaves"

set index 0
foreach split $clock_splits {
  lassign $split branch_name taken
  set branch_net [$block findNet $branch_name]
  set branch_driver [patch_clock_driver $branch_net]
  set parent [[$branch_driver findITerm A] getNet]
  set copy [odb::dbInst_create $block [$branch_driver getMaster] ${clock_prefix}_split_$index]
  $copy setOrient [$branch_driver getOrient]
  $copy setLocation {*}[$branch_driver getLocation]
  $copy setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${clock_prefix}_split_net_$index]
  $net setSigType CLOCK
  [$copy findITerm A] connect $parent
  [$copy findITerm Y] connect $net
  foreach leaf_buffer $taken {
    set iterm [[$block findInst $leaf_buffer] findITerm A]
    $iterm disconnect
    $iterm connect $net
  }
  foreach changed [list $parent $branch_net $net] {
    dict set extra_nets [$changed getName] $changed
  }
  puts "PATCH: ${clock_prefix}_split_$index ([[$branch_driver getMaster] getName]) beside [$branch_driver getName] drives [llength $taken] leaves of $branch_name"
  incr index
}


# A leaf net whose pins changed loses its extracted wires in this session, so its registers read an earlier
# clock than they will have once it is routed again: in patch-3, hold repair left two moved registers 9.7
# and 2.2 ps short at FF. Every register on a changed leaf gets 20 ps more hold uncertainty for the repair.
set clock_pins {}
dict for {name net} $clock_changed {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend clock_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $clock_pins]} {
  set_clock_uncertainty -hold 20 [pins_of $clock_pins]
}
puts "PATCH: [dict size $clock_changed] clock leaf nets changed, [llength $clock_pins] clock pins with 20 ps more hold uncertainty"
