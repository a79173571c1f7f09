set input $::env(FLOW_OUT)/3_3_detail_place.odb
source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains 0 to 30 take the clk_core flops and chain 31 the clk_reg flops, as the shift-mode SDC times them.
set core_chains 31
set reg_chain 31
set chain_count 32

# CLOCK OF EACH FLOP
# A clock net is followed back through clock gates and buffers to its port.
proc clock_port {net} {
  global clock_of_net
  if {[info exists clock_of_net($net)]} {
    return $clock_of_net($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {$port ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set port [clock_port [[$driver findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set port [clock_port [[$driver findITerm A] getNet]]
    } else {
      error "clock net [$net getName] is driven by [$driver getName] ($master)"
    }
  }
  set clock_of_net($net) $port
  return $port
}

# FLOPS
set core_flops {}
set reg_flops {}
set unchained {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [expr {$clock_net eq "NULL" ? "none" : [clock_port $clock_net]}]
  if {[$master findMTerm SI] eq "NULL"} {
    lappend unchained [list $inst $clock]
    continue
  }
  set box [$inst getBBox]
  set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  switch $clock {
    clk_core { lappend core_flops $flop }
    clk_reg { lappend reg_flops $flop }
    default { error "scan flop [$inst getName] has clock '$clock'" }
  }
}
puts "scan flops: [llength $core_flops] on clk_core, [llength $reg_flops] on clk_reg"
foreach entry $unchained {
  lassign $entry inst clock
  puts "not chained: [$inst getName] ([[$inst getMaster] getName], $clock)"
}

# Flops of a two-flop synchronizer, which must not end a chain.
set synchronizers {}
foreach flop [concat $core_flops $reg_flops] {
  set name [[lindex $flop 0] getName]
  if {[regexp {^(.*)\.first_stage} $name -> prefix]} {
    lappend synchronizers $prefix.
  }
}
set synchronizers [lsort -unique $synchronizers]
proc in_synchronizer {inst} {
  foreach prefix $::synchronizers {
    if {[string first $prefix [$inst getName]] == 0} {
      return 1
    }
  }
  return 0
}

# PORTS
proc port_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
set port_x 0.0
set port_y 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    lassign [port_center $name] x y
    set port_x [expr {$port_x + $x / (2.0 * $chain_count)}]
    set port_y [expr {$port_y + $y / (2.0 * $chain_count)}]
  }
}
puts [format "scan ports centred at (%.1f, %.1f)" $port_x $port_y]

# ORDER BY LOCATION
# Every scan port sits in one group on the north edge, so each chain leaves the group and comes back. The
# chains are wedges around the group's centre, west to east in port order. A chain runs outward through
# the west half of its wedge and back through the east half, serpentine across bands of 1.5 um, which gave
# the shortest wire of the band widths tried (50 mm against 84 mm at 5 um).
set band 1.5
proc with_angles {flops} {
  lmap flop $flops {
    lassign $flop inst x y
    set dx [expr {$x - $::port_x}]
    set dy [expr {$::port_y - $y}]
    list $inst [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}]
  }
}
proc serpentine {flops outward} {
  set bands {}
  foreach flop $flops {
    dict lappend bands [expr {int([lindex $flop 2] / $::band)}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$outward} {
    set keys [lreverse $keys]
  }
  set order {}
  set west [expr {$outward ? 1 : 0}]
  foreach key $keys {
    set sorted [lsort -real -index 1 [dict get $bands $key]]
    if {$west} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}[lmap flop $sorted {lindex $flop 0}]
    set west [expr {!$west}]
  }
  return $order
}
# GATING GROUPS
# The flops behind a clock gate are clocked apart from the free ones (65 ps early at FF in place-8), so a
# hop between the two needs hold buffers. Gated and free flops get chains of their own.
proc gating_group {inst} {
  global group_of_net
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return free
  }
  if {![info exists group_of_net($net)]} {
    set group_of_net($net) free
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set group_of_net($net) [[$iterm getInst] getName]
      }
    }
  }
  return $group_of_net($net)
}

proc loop_order {flops} {
  set sorted [lsort -real -decreasing -index 1 $flops]
  set half [expr {[llength $sorted] / 2}]
  set order [concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] 1] [serpentine [lrange $sorted $half end] 0]]
  set last [expr {[llength $order] - 1}]
  for {set position $last} {$position >= 0 && [in_synchronizer [lindex $order $position]]} {incr position -1} {}
  if {$position < 0} {
    error "chain of [llength $order] flops holds only synchronizer flops"
  }
  if {$position != $last} {
    set flop [lindex $order $position]
    set order [concat [lreplace $order $position $position] [list $flop]]
  }
  return $order
}

set core_sorted [lsort -real -decreasing -index 1 [with_angles $core_flops]]
set gated {}
set free {}
foreach flop $core_sorted {
  if {[gating_group [lindex $flop 0]] eq "free"} {
    lappend free $flop
  } else {
    lappend gated $flop
  }
}
set gated_chains [expr {max(1, round(double($core_chains) * [llength $gated] / [llength $core_sorted]))}]
puts "clk_core flops: [llength $gated] gated on $gated_chains chains, [llength $free] free on [expr {$core_chains - $gated_chains}]"
set chain 0
foreach {flops count} [list $gated $gated_chains $free [expr {$core_chains - $gated_chains}]] {
  set total [llength $flops]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set next [expr {($index + 1) * $total / $count}]
    set chains($chain) [loop_order [lrange $flops $first [expr {$next - 1}]]]
    set clock_of_chain($chain) clk_core
    incr chain
  }
}
set chains($reg_chain) [loop_order [with_angles $reg_flops]]
set clock_of_chain($reg_chain) clk_reg

# STITCHING
proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan]
    $iterm connect $net
  }
  return $net
}
proc connect_input {flop net} {
  set iterm [$flop findITerm SI]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The RTL ties scan_out low, through the port buffer or straight from a tie cell. The last flop takes the
# tie's place, and a tie cell left without a load is removed.
proc detach_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set driver [driver_of $net]
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - ($driver ne "NULL")}]
  if {$loads > 0} {
    return
  }
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "[$tie getName] drives nothing once its scan output is stitched"
    }
    puts "removed tie cell [$tie getName]"
    odb::dbInst_destroy $tie
  }
  odb::dbNet_destroy $net
}
proc connect_output {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set port_net [$bterm getNet]
  set driver [expr {$port_net eq "NULL" ? "NULL" : [driver_of $port_net]}]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set old [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
    detach_tie $old
  } else {
    $bterm disconnect
    $bterm connect $net
    detach_tie $port_net
  }
}

set wire_total 0.0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order $chains($chain)
  set length [llength $order]
  if {$length == 0} {
    error "chain $chain has no flops"
  }
  set in_port "scan_in\[$chain\]"
  set in_net [[$block findBTerm $in_port] getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block $in_port]
    [$block findBTerm $in_port] connect $in_net
  }
  set previous $in_net
  set points [list [port_center $in_port]]
  foreach flop $order {
    connect_input $flop $previous
    set previous [output_net $flop]
    set box [$flop getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  lappend points [port_center "scan_out\[$chain\]"]
  connect_output "scan_out\[$chain\]" $previous

  # Wire estimate
  set wire 0.0
  set longest 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set hop [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    set wire [expr {$wire + $hop}]
    set longest [expr {max($longest, $hop)}]
  }
  set wire_total [expr {$wire_total + $wire}]
  set hops 0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    incr hops [expr {([gating_group $from] eq "free") != ([gating_group $to] eq "free")}]
  }
  puts [format "chain %2d  %-8s  %4d flops  inverted %d  %6.0f um  longest hop %5.1f um  %d gated-free hops  %s -> %s" \
    $chain $clock_of_chain($chain) $length [expr {$length % 2}] $wire $longest $hops [[lindex $order 0] getName] \
    [[lindex $order end] getName]]
}
puts [format "chain wire length %.0f um" $wire_total]

# SCAN INPUT BUFFERS
# The scan inputs had no load when the ports were buffered, so each gets its buffer beside its pin now.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port "scan_in\[$chain\]"
  lassign [port_center $in_port] x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[[$block findBTerm $in_port] getNet] getName] \
    -location [list $x $y] -buffer_name scan_in_buffer_$chain
}
detailed_placement
check_placement -verbose

# CHAIN LIST
set listing [open $out/scan_chains.txt w]
puts $listing "# chain position inversion clock instance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  foreach flop $chains($chain) {
    puts $listing "$chain $position [expr {($position + 1) % 2}] $clock_of_chain($chain) [$flop getName]"
    incr position
  }
}
foreach entry $unchained {
  lassign $entry inst clock
  puts $listing "- - - $clock [$inst getName]"
}
close $listing

global_connect
write_db $out/3_4_scan_chains.odb
