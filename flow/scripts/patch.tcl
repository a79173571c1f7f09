# PATCH OF THE ROUTED DATABASE
# After the trim stage, direct scan hops and macro data inputs whose cells were all RVT already kept hold
# within the margin (trim-1, and the strip outline's trim). Those need buffers, which the routed database
# takes as a patch: every cell that was placed stays locked, the hold buffers are legalized around them,
# the wires of each net whose pins changed are removed, and only those nets are routed again, from an
# incremental global route. Electrical repair is left out: in patch-1 it read the nets that it split on
# their old extracted wires, so it saw no gain, and two scan-enable pins on nets that it buffered came back
# without an access point (DRT-1231); estimating those nets from placement first crashed the estimator
# (patch-1, fourth start).
set input $::env(FLOW_OUT)/5_5_trim.odb
set corners {slow fast}
# The port budgets count from the clock arrivals of the built tree.
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
# The trim stage changed no wire, so the routed ECO database's extraction still holds.
foreach corner $corners {
  read_spef -corner $corner $out/5_4_eco_route.spef
}
set reports $out/reports
file mkdir $reports

proc summary {label} {
  puts [format "PATCH %s: setup %.2f ps, hold %.2f ps, slew misses %d, capacitance misses %d" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
summary before
remove_fillers
set before [cell_state]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# The guides read back from the routed database miss pins whose access the detailed route changed
# (GRT-0304, eco-4), so the global route is built again before the incremental session opens.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $reports/5_6_congestion_before.rpt
global_route -start_incremental

# No repair takes SLVT. A cell that repair resizes is freed for legalization, and its nets are routed again.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

repair_timing -hold -hold_margin 10 -max_buffer_percent 1
summary "after hold repair"

set repaired [cell_state]
set new_cells {}
foreach {name state} $repaired {
  if {![dict exists $before $name]} {
    lappend new_cells $name
  }
}
if {[llength $new_cells]} {
  set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
}
foreach {name state} $repaired {
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [lindex $state 0]} {
    [$block findInst $name] setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set after [cell_state]

# Every cell that is new, or whose master or place changed, has the wires of all its nets removed.
set changed {}
set touched {}
foreach {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    lappend changed $name
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
source $::env(FLOW_SCRIPTS)/fill.tcl
fill_rows
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "PATCH: [llength $new_cells] new cells, [llength $changed] cells new or changed, wires of [dict size $touched] nets removed"
global_route -end_incremental -congestion_report_file $reports/5_6_congestion.rpt

# ROUTE OF THE TOUCHED NETS
detailed_route -droute_end_iter 20 -or_seed 1 \
  -output_drc $reports/5_6_route_drc.rpt -drc_report_iter_step 10 -verbose 1
write_db $out/5_6_patch.odb
check_antennas -report_file $reports/5_6_antenna.rpt
