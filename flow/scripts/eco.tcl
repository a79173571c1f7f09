set input $::env(FLOW_OUT)/5_2_detail_route.odb
set corners {slow fast}
# The port budgets count from the clock arrivals of the built tree.
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]

# SLVT MASTERS
# Synthesis maps to LVT alone, so the database holds only the LVT cells' layouts until they are read here.
read_lef -library $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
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
# Setup, electrical limits, then hold at both corners, on the extracted wires.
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
source $::env(FLOW_SCRIPTS)/slvt_swap.tcl

swap_passes ECO 20 8

# ELECTRICAL
# The routes of long nets came out longer than their estimates after the tree, and the final stage of
# route-6 read 2,031 slew and capacitance misses against the Liberty limits at SS. Repair runs before
# the global route is built, so that it reads the extracted wires where a net has them; inside the
# incremental global route it stopped on a net whose route missed two of its pins (RSZ-0074).
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set swapped_state [cell_state]
repair_design
report_worst_slack -max
report_tns

# Repair drops some of its buffers into the notch, where there are no rows, and the global route then
# overflowed there (GRT-0116), so they are legalized first.
detailed_placement

# HOLD
# Every cell that electrical repair left as it was is locked before hold repair, whose own legalization
# otherwise moved 76,800 cells by up to 2.8 um (route-5's first ECO start), so that only new and resized
# cells are placed.
set before [cell_state]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $swapped_state $name]
      && [dict get $swapped_state $name] eq [dict get $before $name]} {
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

# ROUTE FROM THE GUIDES
# Routing only the touched nets stopped three times on a flop pin without an access point (DRT-1231,
# eco-3), on a pin whose own net had been rerouted too. The wires of every signal and clock net are
# therefore removed, and the routing stage that follows routes the whole block again from the new global
# route, as the routed stage did.
set changed 0
foreach {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    incr changed
  }
}
global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: $changed cells new or changed, wires of $destroyed nets removed"
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $out/5_3_eco.odb
