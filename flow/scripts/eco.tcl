set input $::env(FLOW_OUT)/5_2_detail_route.odb
set corners {slow fast}
# The port budgets count from the clock arrivals of the built tree.
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set reports $out/reports
file mkdir $reports

# EXTRACTED TIMING
proc extracted_timing {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
extracted_timing $out/5_2_detail_route.spef

# REPAIR
# Setup, then hold at both corners, on the extracted wires. Electrical repair was done after the tree; on
# global-route parasitics it made no progress in 25 minutes at this size.
proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
remove_fillers

# SETUP BY THRESHOLD SWAP
# Setup repair builds its trees from the global route and stops where the route of a net misses one of
# its pins (RSZ-0074, eco-1, and every trial on a small routed block, with either global router). The
# kit's flavors share one footprint and one pin layout, so cells on failing paths are swapped to SLVT
# in place, with no new routing, while the share stays within the specification's 25%.
proc slvt_share {} {
  set slvt 0
  set cells 0
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_* $name] && ![string match {*FILLER*} $name] && ![string match {*DECAP*} $name] && ![string match {TAPCELL*} $name]} {
      incr cells
      if {[string match *_SL $name]} {
        incr slvt
      }
    }
  }
  return [expr {double($slvt) / $cells}]
}

proc swap_failing_paths {} {
  set swapped 0
  set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
  foreach end $ends {
    set pins [[$end path] pins]
    foreach pin [lrange $pins 0 end-1] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL"} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock] || [sta::is_clock $pin]} {
        continue
      }
      if {[regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} {
        set faster [[ord::get_db] findMaster ${stem}SL]
        if {$faster ne "NULL" && ![$inst isDoNotTouch]} {
          $inst swapMaster $faster
          incr swapped
        }
      }
    }
  }
  return $swapped
}

for {set pass 1} {$pass <= 4 && [slvt_share] < 0.24} {incr pass} {
  set swapped [swap_failing_paths]
  puts [format "ECO: swap pass %d, %d cells to SLVT, SLVT share %.1f%%" $pass $swapped [expr {100 * [slvt_share]}]]
  report_worst_slack -max
  report_tns
  if {!$swapped} {
    break
  }
}

# HOLD
# Cells swapped above keep their wires. Every placed cell is locked before hold repair, whose own
# legalization otherwise moved 76,800 cells by up to 2.8 um (route-5's first ECO start), so that only the
# new buffers are placed and only their nets are rerouted.
set before [cell_state]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# The guides read back from the routed database miss pins whose access the detailed route changed
# (GRT-0304), so the global route is built again before the incremental session opens.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $reports/5_3_congestion_before.rpt
global_route -start_incremental
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
set repaired [cell_state]

# New cells keep one free site on either side, so that they take no access points from their
# neighbors' pins. The route still stopped on a flop pin without access (DRT-1231, eco-3).
set new_cells {}
foreach {name state} $repaired {
  if {![dict exists $before $name]} {
    lappend new_cells $name
  }
}
if {[llength $new_cells]} {
  set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
}

# Where a new cell finds no free site among locked neighbors, the rows are legalized again with every
# cell free to move.
set legal [expr {![catch {detailed_placement} message]}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {!$legal} {
  puts "ECO: legalization with locked neighbors failed ($message), every cell may move"
  detailed_placement
}
set after [cell_state]

# FILL
# The rows are filled before the router runs, so that it sees the decap cells' M1 shapes.
source $::env(FLOW_SCRIPTS)/fill.tcl
fill_rows

# The wires of every net on a new, resized or moved cell are removed, so that both routers redo them.
set touched {}
set changed 0
foreach {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    incr changed
    foreach pin [[$block findInst $name] getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}

puts "ECO: $changed cells new or changed, [dict size $touched] nets rerouted"
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt

# ROUTE
# The kit's technology LEF has no antenna rules and its library no diode, so check_antennas has nothing
# to find and there is nothing to repair; the check runs so that a rule added later is seen.
detailed_route -droute_end_iter 30 -or_seed 1 -output_drc $reports/5_3_route_drc.rpt -verbose 1
global_connect
write_db $out/5_3_eco.odb
check_antennas -report_file $reports/5_3_antenna.rpt
