set input $::env(FLOW_OUT)/3_4_scan_chains.odb
set corners {slow fast}
source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder gives the SRAMs a macro tree of their own, which clocks them far ahead of their
# flops. Their clock pins are taken off before the tree is built and joined to the register tree after.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] eq "CLOCK" || [[$pin getMTerm] getName] in {clk rclk wclk}} {
      lappend macro_pins $pin [[$pin getNet] getName]
      $pin disconnect
    }
  }
}
puts "macro clock pins taken off: [expr {[llength $macro_pins] / 2}]"

# TREES
# One tree for each clock. The wires are estimated on M5, where the tree is routed.
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -balance_levels \
  -repair_clock_nets

# REGISTER TREE
# Every net of the ungated register tree, found from the clock port through buffers and inverters, with the
# flops that it clocks directly. The SDC is read again first, so that the tree is timed with its arrivals.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc driver_pin {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}
proc sta_pin {pin} {
  return [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
}
proc arrival {pin} {
  return [get_property [sta_pin $pin] arrival_max_rise]
}
proc is_flop {inst} {
  return [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]
}
proc tree_nets {root_net} {
  set nets {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set master [[[$pin getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set output [[[$pin getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $nets
}
proc sinks {net kind} {
  set found {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      set inst [$pin getInst]
      if {($kind eq "flop" && [is_flop $inst]) || ($kind eq "gate" && [string match ICG* [[$inst getMaster] getName]])} {
        lappend found $pin
      }
    }
  }
  return $found
}
proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {[llength $values] ? $sum / [llength $values] : 0.0}]
}

set core_root [[$block findBTerm clk_core] getNet]
set core_nets [tree_nets $core_root]
set free_arrivals {}
foreach net $core_nets {
  foreach pin [sinks $net flop] {
    lappend free_arrivals [arrival $pin]
  }
}
set register_arrival [mean $free_arrivals]
puts [format "free clk_core flops: %d, mean arrival %.1f ps" [llength $free_arrivals] $register_arrival]

# GATED BRANCHES
# The tree builder clocked the flops behind the clock gates 65 ps ahead of the free ones at FF (place-8),
# which took thousands of hold buffers. Each gate whose flops arrive early gets buffers ahead of its clock
# pin, one for every 16 ps, so that its flops arrive with the free ones.
set buffer_delay 16.0
set added 0
foreach net $core_nets {
  foreach gate_pin [sinks $net gate] {
    set gate [$gate_pin getInst]
    set gated {}
    foreach gated_net [tree_nets [[$gate findITerm GCLK] getNet]] {
      foreach pin [sinks $gated_net flop] {
        lappend gated [arrival $pin]
      }
    }
    if {![llength $gated]} {
      continue
    }
    set early [expr {$register_arrival - [mean $gated]}]
    set count [expr {int(round($early / $buffer_delay))}]
    lassign [$gate getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [sta_pin $gate_pin] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name gate_delay
      incr added
    }
    puts [format "%s: %d flops %.1f ps early, %d buffers" [$gate getName] [llength $gated] $early $count]
  }
}
puts "gated branches: $added buffers"
estimate_parasitics -placement

# MACRO BRANCHES
# Each SRAM clock pin gets buffers of its own beside the pin. Hung on the nearest leaf (30 to 48 um of
# leaf wire), the SRAMs were clocked latest of all (route-5, 131 ps of skew). The target is the flops'
# mean arrival, moved by half the difference of the SRAM's read and write slacks, so that the worse
# side gets time: at most 40 ps earlier, and at most 20 ps later, since a late macro clock costs hold at
# its inputs (the build buffers' 40 ps later missed hold by 107 ps at FF, place-9).
proc pin_location {pin} {
  if {[$pin getAvgXY] ne "0"} {
    return [lrange [$pin getAvgXY] 1 2]
  }
  set box [[$pin getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc worst_slack {paths} {
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set leaves {}
foreach net $core_nets {
  if {[llength [sinks $net flop]]} {
    lappend leaves $net
  }
}
set sources {}
foreach net $core_nets {
  set driver [driver_pin $net]
  if {$driver ne "NULL"} {
    lappend sources [list $net [arrival $driver] {*}[pin_location $driver]]
  }
}

# First on the nearest leaves, for the slacks
foreach {pin root_name} $macro_pins {
  lassign [pin_location $pin] x y
  set best {}
  foreach net $leaves {
    lassign [pin_location [driver_pin $net]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
}
estimate_parasitics -placement
set targets {}
foreach {pin root_name} $macro_pins {
  set cell [get_cells [[$pin getInst] getName]]
  set read [worst_slack [find_timing_paths -from $cell -path_delay max -group_path_count 1]]
  set write [worst_slack [find_timing_paths -to $cell -path_delay max -group_path_count 1]]
  set shift [expr {max(-40.0, min(20.0, ($read - $write) / 2.0))}]
  if {$read > 1e8 || $write > 1e8} {
    set shift 0.0
  }
  lappend targets [list $read $write [expr {$register_arrival + $shift}]]
}
foreach {pin root_name} $macro_pins {
  $pin disconnect
}

set macro_buffer 0
proc add_stage {name} {
  global stages source pin_of macro_buffer block
  set pin $pin_of($name)
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set driver [expr {[llength $stages($name)] ? [lindex $stages($name) end 1] : $source($name)}]
  $pin disconnect
  set buffer [odb::dbInst_create $block $master macro_clock_buffer_$macro_buffer]
  set output [odb::dbNet_create $block macro_clock_$macro_buffer]
  incr macro_buffer
  $output setSigType CLOCK
  set box [[$pin getInst] getBBox]
  lassign [pin_location $pin] x y
  set buffer_x [expr {max([$box xMin] - 2000, 1500)}]
  $buffer setLocation [expr {$buffer_x - $buffer_x % 54}] [expr {$y - $y % 270}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $driver
  [$buffer findITerm Y] connect $output
  $pin connect $output
  lappend stages($name) [list $buffer $output]
}
proc remove_stage {name} {
  global stages source pin_of
  set pin $pin_of($name)
  lassign [lindex $stages($name) end] buffer output
  set stages($name) [lrange $stages($name) 0 end-1]
  set driver [expr {[llength $stages($name)] ? [lindex $stages($name) end 1] : $source($name)}]
  $pin disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $pin connect $driver
}
# The first buffer of a branch moves to the net that feeds the tree buffer driving its source.
proc source_up {name} {
  global stages source
  set driver [driver_pin $source($name)]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    return 0
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  set first [lindex $stages($name) 0 0]
  [$first findITerm A] disconnect
  [$first findITerm A] connect $parent
  set source($name) $parent
  return 1
}

set branches {}
foreach {pin root_name} $macro_pins slacks $targets {
  set inst [$pin getInst]
  set name "[$inst getName]/[[$pin getMTerm] getName]"
  lassign [pin_location $pin] x y
  lassign $slacks read write target

  # Then on a buffer of its own, driven from the tree net, of those at most 20 um further than the
  # nearest, whose arrival with one buffer comes closest to the target
  set nearest 1e9
  foreach candidate $sources {
    lassign $candidate net driver_arrival driver_x driver_y
    set nearest [expr {min($nearest, (abs($driver_x - $x) + abs($driver_y - $y)) / 1000.0)}]
  }
  set best {}
  foreach candidate $sources {
    lassign $candidate net driver_arrival driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / 1000.0}]
    if {$distance > $nearest + 20.0} {
      continue
    }
    set score [expr {abs($driver_arrival + 20.0 - $target)}]
    if {$best eq "" || $score < $best_score} {
      set best $net
      set best_score $score
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no clock tree net found for $name"
  }
  set pin_of($name) $pin
  set source($name) $best
  set stages($name) {}
  add_stage $name
  lappend branches [list $name $target $read $write $best_distance]
}

# The arrivals are measured with the buffers in place. A branch more than 15 ps late loses a buffer or,
# with one left, takes its source a level up the tree; one more than 15 ps early gains a buffer (at most
# five). Four rounds.
for {set round 0} {$round < 5} {incr round} {
  estimate_parasitics -placement
  if {$round == 4} {
    break
  }
  set changed 0
  foreach branch $branches {
    lassign $branch name target
    set late [expr {[arrival $pin_of($name)] - $target}]
    if {$late > 15.0} {
      if {[llength $stages($name)] > 1} {
        remove_stage $name
        incr changed
      } else {
        incr changed [source_up $name]
      }
    } elseif {$late < -15.0 && [llength $stages($name)] < 5} {
      add_stage $name
      incr changed
    }
  }
  if {!$changed} {
    break
  }
}
foreach branch $branches {
  lassign $branch name target read write distance
  puts [format "%s: read %.1f ps, write %.1f ps, target %.1f ps, arrival %.1f ps, %d buffers from %s (%.1f um at first)" \
    $name $read $write $target [arrival $pin_of($name)] [llength $stages($name)] [$source($name) getName] $distance]
}
flush stdout

# TIMING AFTER THE TREE
estimate_parasitics -placement
puts "after the tree, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# TIMING REPAIR
# Setup at the slow corner with a margin for part of what the route loses (35 ps from place-8 to
# signoff-2); with 35 ps and all of the TNS the repair took 55 minutes on the frozen RTL (place-9). Then
# hold at both corners with a margin for the extracted wires.
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 50 -max_passes 5
repair_timing -hold -hold_margin 10 -max_buffer_percent 20

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $out/4_1_clock_tree.odb

# REPORTS
estimate_parasitics -placement
set reports $out/reports
file mkdir $reports
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew > $reports/4_1_skew.txt
report_clock_latency > $reports/4_1_latency.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/4_1_setup.txt
report_checks -path_delay min -group_path_count 5 -corner fast -digits 1 > $reports/4_1_hold.txt
