# PATCH OF THE ROUTED DATABASE
# After the trim stage, a few long nets kept their slew or load misses on SLVT drivers, and direct scan
# hops and macro data inputs whose cells were all RVT already kept hold within the margin (trim-1, strip-8).
# Those need buffers, which the routed database takes as a patch: every cell that was placed stays locked,
# the new buffers are legalized around them, the wires of each net whose pins changed are removed, and only
# those nets are routed again, from an incremental global route. Each net over a limit gets one buffer by
# hand: in patch-1, electrical repair read such nets on their old extracted wires and saw no gain, two
# scan-enable pins on nets that it buffered came back without an access point (DRT-1231), and estimating
# the nets from placement first crashed the estimator.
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

# ELECTRICAL
# Each net over the slew or load limit at SS gets one buffer that takes over all its loads, placed 40% of
# the way from its driver to the loads' centre, so that the driver sees a shorter wire and the buffer a
# cluster. The session cannot time the result (the split nets keep their old extracted wires); the final
# stage reads it on new extraction.
proc limit_nets {} {
  set file [file join $::reports 5_6_electrical.txt]
  report_check_types -max_slew -max_capacitance -violators > $file
  set stream [open $file]
  set nets {}
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [regexp {^(max slew|max capacitance|Pin\s+Limit|-+$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> name]} {
      error "unparsed line in $file: $line"
    }
    set net [$::block findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
    if {$net eq "NULL"} {
      error "no net on $name"
    }
    dict set nets [$net getName] $net
  }
  close $stream
  return [dict values $nets]
}
set buffered 0
foreach net [limit_nets] {
  set driver NULL
  set loads {}
  set sx 0
  set sy 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } elseif {[$iterm isInputSignal]} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
  }
  if {$driver eq "NULL" || [llength $loads] == 0} {
    error "net [$net getName] over a limit has no driver or no load"
  }
  set unit [$block getDbUnitsPerMicron]
  set cx [expr {$sx / [llength $loads]}]
  set cy [expr {$sy / [llength $loads]}]
  set x [expr {([lindex $driver 0] + 0.4 * ($cx - [lindex $driver 0])) / double($unit)}]
  set y [expr {([lindex $driver 1] + 0.4 * ($cy - [lindex $driver 1])) / double($unit)}]
  insert_buffer -load_pins [get_pins $loads] -buffer_cell BUFx6f_ASAP7_75t_L -location [list $x $y] \
    -buffer_name patch_buffer -net_name patch_net
  incr buffered
  puts [format "PATCH: buffer at (%.1f, %.1f) um for %d loads of %s" $x $y [llength $loads] [$net getName]]
}
puts "PATCH: $buffered nets over a limit buffered"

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
