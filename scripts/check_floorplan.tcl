set database $::env(DATABASE)
source [file dirname [info script]]/../flow/scripts/outline.tcl
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# OUTLINE
set die [$block getDieArea]
if {abs([um [$die xMax]] - $width) > 0.001 || abs([um [$die yMax]] - $height) > 0.001} {
  fail "die is [um [$die xMax]] x [um [$die yMax]], the outline settings give $width x $height"
}
set notch [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] [$die xMax] [$die yMax]]
proc in_notch {box} {
  lassign $::notch x0 y0 x1 y1
  return [expr {[$box xMax] > $x0 && [$box yMax] > $y0 && [$box xMin] < $x1 && [$box yMin] < $y1}]
}

# UTILIZATION
# Synthesized cells (scan flops at their plain size) and macros over the L, and the outline's derivation
# against this netlist.
foreach row [$block getRows] {
  if {[in_notch [$row getBBox]]} {
    fail "row [$row getName] enters the notch"
  }
}
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    if {[string match SDFH* [$master getName]]} {
      set area [expr {$area * 0.2916 / 0.3645}]
    }
    set cells [expr {$cells + $area}]
  }
}
set outline [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]
set utilization [expr {($cells + $macros) / $outline}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, L %.0f um2)" [expr {100 * $utilization}] $cells $macros $outline]
if {$variant eq "base" && ($utilization < 0.45 || $utilization > 0.55)} {
  fail [format "starting utilization %.1f%% is not near 50%%" [expr {100 * $utilization}]]
}
if {abs($cells - $cell_area) > 0.05 * $cell_area} {
  fail [format "the outline is derived from %.0f um2 of cells, the netlist has %.0f" $cell_area $cells]
}

# NOTCH KEEP-OUT
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= [lindex $notch 0] && [$box yMin] <= [lindex $notch 1] &&
      [$box xMax] >= [lindex $notch 2] && [$box yMax] >= [lindex $notch 3]} {
    set blocked 1
  }
}
if {!$blocked} {
  fail "no hard placement blockage covers the notch"
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= [lindex $notch 0] && [$box yMin] <= [lindex $notch 1] &&
        [$box xMax] >= [lindex $notch 2] && [$box yMax] >= [lindex $notch 3]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no routing obstruction on $layer covers the notch"
  }
}
set inside 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [in_notch [$inst getBBox]]} {
    incr inside
  }
}
if {$inside} {
  fail "$inside instances lie in the notch"
}

# SUPPLY
# Straps up to M9, none of M1 to M7 in the notch, and every supply pin on its net.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no supply net $name"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      dict set layers $layer 1
      if {$layer ni {M8 M9} && [in_notch $box]} {
        fail "$name has a $layer strap in the notch"
        break
      }
    }
  }
  foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    if {![dict exists $layers $layer]} {
      fail "$name has no straps on $layer"
    }
  }
  foreach layer [dict keys $layers] {
    if {[$tech findLayer $layer] ne "NULL" && [[$tech findLayer $layer] getRoutingLevel] > 9} {
      fail "$name uses $layer, above M9"
    }
  }
  set pins 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} { incr pins }
      }
    }
  }
  if {!$pins} {
    fail "$name has no block pin on M9"
  }
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 5} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
if {$unconnected > 5} {
  fail "[expr {$unconnected - 5}] more supply pins are on no net"
}

# MACROS
# Unrotated (R0 or MY), inside the core rows' outline, on the manufacturing grid, apart, west of the strip
# in the north arm so that both outlines keep them.
set grid [expr {round([$tech getManufacturingGrid])}]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is [$inst getOrient]"
  }
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    fail "macro $name is [$inst getPlacementStatus]"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[um [$box xMin]] < $margin || [um [$box yMin]] < $margin || [um [$box xMax]] > $width - $margin ||
      [um [$box yMax]] > $height - $margin || [in_notch $box]} {
    fail "macro $name lies outside the core"
  }
  if {[um [$box yMax]] > $notch_y && [um [$box xMax]] > $strip_x - $margin} {
    fail "macro $name lies in the strip of the second outline"
  }
  foreach {other was} $boxes {
    if {[$box xMax] > [$was xMin] && [$was xMax] > [$box xMin] && [$box yMax] > [$was yMin] && [$was yMax] > [$box yMin]} {
      fail "macros $name and $other overlap"
    }
  }
  lappend boxes $name $box
}
if {[llength $boxes] != 28} {
  fail "[expr {[llength $boxes] / 2}] macros, the design has 14"
}

# PINS
# Side and layer by port prefix; the register and test ports west of 0.36 W on the north edge.
proc side {box} {
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x < 0.5} { return west }
  if {$y < 0.5} { return south }
  if {$y > $::height - 0.5} { return north }
  if {abs($x - $::notch_x) < 0.5 && $y > $::notch_y} { return wall }
  return elsewhere
}
set rules {
  map_* west M4 {}
  dram_* south M5 {}
  rst_core_n south M5 {}
  clk_core south M5 {}
  cmp_* wall M4 {}
  reg_* north M5 west
  clk_reg north M5 west
  rst_reg_n north M5 west
  scan_* north M5 west
  test_mode north M5 west
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set rule {}
  foreach {pattern edge layer part} $rules {
    if {[string match $pattern $name]} {
      set rule [list $edge $layer $part]
      break
    }
  }
  if {$rule eq ""} {
    fail "port $name has no side"
    continue
  }
  lassign $rule edge layer part
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set found [side $box]
      set on [[$box getTechLayer] getName]
      if {$found ne $edge || $on ne $layer} {
        fail "port $name is on $on at the $found side, not on $layer at the $edge side"
      }
      if {$part eq "west" && [um [$box xMax]] > 0.36 * $width} {
        fail "port $name lies east of 0.36 W"
      }
      if {[$tech findLayer $on] ne "NULL" && [[$tech findLayer $on] getRoutingLevel] > 7} {
        fail "port $name is on $on, above M7"
      }
    }
  }
}
set middle [um [[[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox] xMin]]
if {abs($middle - $width / 2) > 5} {
  fail "clk_core is at x $middle, not at the middle of the south edge"
}

# ROUTING LAYERS
# Signals from M2 to M7, supply to M9; no signal wire above M7.
set low [$block getMinRoutingLayer]
set high [$block getMaxRoutingLayer]
if {$high != [[$tech findLayer M7] getRoutingLevel]} {
  fail "the signal routing layers end at level $high, not at M7"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach box [$wire getGeometry] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > 7} {
      fail "net [$net getName] is routed on [[$box getTechLayer] getName]"
      break
    }
  }
}

if {[llength $failures]} {
  error "floorplan check: [llength $failures] failures"
}
puts "floorplan check passed ($variant)"
