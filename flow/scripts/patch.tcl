# PATCH OF THE ROUTED DATABASE
# After the trim stage, a few long nets kept their slew or load misses on SLVT drivers, and direct scan
# hops and macro data inputs whose cells were all RVT already kept hold within the margin (trim-1, strip-8).
# Those need buffers, which the routed database takes as a patch: every cell that was placed stays locked,
# the new buffers are legalized around them, and the block is routed again from a global route that follows
# the new cells. Each net over a limit gets one buffer by hand: in patch-1, electrical repair read such
# nets on their old extracted wires and saw no gain, and estimating the nets from placement first crashed
# the estimator. Every wire is removed before the route (see ROUTE below).
set input $::env(FLOW_OUT)/5_5_trim.odb
set corners {slow fast}
# The port budgets count from the clock arrivals of the built tree.
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
# The trim stage changed no wire, so the routed database's extraction still holds.
foreach corner $corners {
  read_spef -corner $corner $out/$::env(ROUTED).spef
}
set reports $out/reports
file mkdir $reports
source $::env(FLOW_SCRIPTS)/patch_common.tcl

summary before
lassign [patch_open] before locked

# No repair takes SLVT. A cell that repair resizes is freed for legalization, and its nets are routed again.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# The latest port registers move to earlier clock leaves; this reads the clock arrivals on the extracted
# wires, so it comes before any net is changed. Nets whose pins change without a cell moving are kept in
# extra_nets.
# With PATCH_ROUTE=scratch (the route that keeps every untouched wire: the chain of both outlines, patch-9
# and patch-11), the base outline moves no register, since its spread (49.1 ps in signoff-6) stays with its
# clock wires. The strip outline splits the branches above its latest port registers and moves the other
# late ones (patch_clock.tcl, patch-11); with PATCH_STRIP_CLOCK=branch it upsizes the branch buffers above
# them instead (patch_clock_branch.tcl), whose rerouted output net detoured (patch-8).
set scratch_route [expr {[info exists ::env(PATCH_ROUTE)] && $::env(PATCH_ROUTE) eq "scratch"}]
set strip_branch [expr {$scratch_route && $::env(VARIANT) eq "strip" && [info exists ::env(PATCH_STRIP_CLOCK)]
  && $::env(PATCH_STRIP_CLOCK) eq "branch"}]
set extra_nets {}
set clock_pins {}
if {$strip_branch} {
  source $::env(FLOW_SCRIPTS)/patch_clock_branch.tcl
} elseif {!$scratch_route || $::env(VARIANT) eq "strip"} {
  source $::env(FLOW_SCRIPTS)/patch_clock.tcl
}

# ELECTRICAL
# Each net over the slew or load limit at SS gets one buffer that takes over all its loads, placed 40% of
# the way from its driver to the loads' centre, so that the driver sees a shorter wire and the buffer a
# cluster. The session cannot time the result (the split nets keep their old extracted wires); the final
# stage reads it on new extraction. The whole-block route changes every wire a little: in patch-4 it left
# 25 pins over the slew limit by up to 5.3 ps on nets that had been under it. So the slew limit here is
# 310 ps against the 320 ps of the kit's Liberty (no constraint sets one), and nets between the two are
# buffered as well if they have at most 16 loads; a wider net would take one buffer for all its loads.
# (At 290 ps the strip outline had 1,614 pins over; at 310, 245.) Ports, which only the design limit set
# here reaches, are left out: the kit's limits are on cell pins.
set slew_limit 320
set slew_margin_limit 310
set cap_margin 0.04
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
  # An input port drives from its pin.
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {$driver eq "NULL" || [llength $loads] == 0} {
    puts "PATCH: net [$net getName] over a limit has no driver or no cell load, and keeps its wires"
    continue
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

# The write port's clock-gate enable needs its gates next to the clock gate on both outlines. Revision 2's
# strip outline took patch_strip.tcl, which names that netlist's cells (at commit 9292a6a).
source $::env(FLOW_SCRIPTS)/patch_enable.tcl

# SETUP
# The swap stage leaves paths whose cells are all SLVT already and whose weak drivers carry long wires
# (revision 3's base outline: -44.5 ps into a write-data pin of the beat buffer's macro). Those drivers are
# sized up in place, SLVT allowed, to a margin of 5 ps; the resized cells are legalized and routed again with
# the other changed cells. Sizing alone on the trimmed database took that outline to +10.0 ps with 7 cells.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
summary "after setup sizing" 0

# Where sizing leaves a miss, a gate at its largest size may still drive a long wire: on the mended netlist
# (route-9) sizing stopped at -11.6 ps on the zone scanner's pending mask, whose AND5x2 took 159 ps into
# 18.5 fF. The resizer's own buffering cannot run here, since it needs estimated wires and the session
# reads extracted ones (RSZ-0075 on every driver of that path). So each logic gate on a failing path that
# takes over 100 ps into more than 10 fF gets an SLVT BUFx12f beside it that drives all of its loads.
# The split nets' extracted wires are stale until the patch's route is extracted: the gain shows from the
# patch's extraction on, and the retrim stage's setup pass works from there.
# The paths are read out first: report_checks searches again and frees the path objects that
# find_timing_paths returned (a segmentation fault in the first start of this step).
set failing {}
foreach end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max 0] {
  set pins {}
  foreach pin [[$end path] pins] {
    if {![$pin is_top_level_port]} {
      lappend pins [list [get_full_name $pin] [sta::sta_to_db_inst [$pin instance]]]
    }
  }
  lappend failing [list [$end pin] $pins]
}
set setup_drivers {}
foreach item $failing {
  lassign $item endpoint pins
  sta::redirect_string_begin
  report_checks -to $endpoint -path_delay max -fields {slew cap fanout} -digits 1
  set text [sta::redirect_string_end]
  set stages {}
  foreach line [split $text \n] {
    # fanout, load, slew, delay, time, edge, pin, cell
    if {[regexp {^\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)$} $line \
           -> fanout load slew delay time name cell]} {
      dict set stages $name [list $delay $load $cell]
    }
  }
  if {![dict size $stages]} {
    error "no stage read from the path to [get_full_name $endpoint]"
  }
  foreach pin $pins {
    lassign $pin name inst
    if {$inst eq "NULL" || ![dict exists $stages $name] || [dict exists $setup_drivers $name]} {
      continue
    }
    lassign [dict get $stages $name] delay load cell
    if {$delay > 100 && $load > 10 && ![regexp {^(BUF|INV|HB)} $cell] && ![[$inst getMaster] isBlock]} {
      set iterm [$inst findITerm [lindex [split $name /] end]]
      if {$iterm ne "NULL" && [$iterm isOutputSignal]} {
        dict set setup_drivers $name [list $iterm $cell $delay $load]
      }
    }
  }
}
set unit [$block getDbUnitsPerMicron]
foreach name [dict keys $setup_drivers] {
  lassign [dict get $setup_drivers $name] iterm cell delay load
  set loads {}
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isInputSignal]} {
      lappend loads "[[$other getInst] getName]/[[$other getMTerm] getName]"
    }
  }
  lassign [$iterm getAvgXY] found x y
  insert_buffer -load_pins [get_pins $loads] -buffer_cell BUFx12f_ASAP7_75t_SL \
    -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
    -buffer_name patch_setup_buffer -net_name patch_setup_net
  puts [format "PATCH: setup buffer for %d loads of %s (%s, %.1f ps into %.1f fF)" [llength $loads] $name $cell $delay $load]
}
puts "PATCH: [dict size $setup_drivers] drivers on failing paths buffered"
summary "after setup repair" 0

# Hold is repaired to 10 ps at SS and FF, and to 20 ps on paths from input ports: after patch-4's
# whole-block route and the retrim stage, the flow read +6.7 ps at FF where 10 had been repaired, and
# sign-off -1.2 ps from a scan input (scan_in[17], signoff-7). A margin of 20 everywhere found 19,000
# endpoints and stopped at the buffer limit (first start of patch-5). The capturing registers of port paths
# within 20 ps take 10 ps more hold uncertainty for the repair.
# Since the swap stage took the ECO stage's place, this repair also takes the ECO's hold buffers (2,118
# on RTL revision 3, route-7), so the buffer limit is 3% of the cells instead of 1%.
port_hold_uncertainty $clock_pins
repair_timing -hold -hold_margin 10 -max_buffer_percent 3
# Once nets are split by hand, their extracted wires are stale, and the load check crashed on them
# (signal 11 in findPiElmore, second start of patch-2): only the slacks are printed.
summary "after hold repair" 0

if {$strip_branch} {
  set kept {}
  foreach inst $locked {
    if {[$inst getName] ni $clock_rebuilt} {
      lappend kept $inst
    }
  }
  set locked $kept
  patch_clock_rebuild
}
lassign [patch_legalize $before $locked $extra_nets] new_cells changed touched
source $::env(FLOW_SCRIPTS)/fill.tcl
fill_rows
# New buffers and fillers take the supply by the database's global connection rules.
global_connect
global_route -end_incremental -congestion_report_file $reports/5_6_congestion.rpt

# ROUTE
if {$scratch_route} {
  # Every other wire stays. A route of the touched nets in this database stopped each time on a pin without an
  # access point (DRT-1231) on a net that it had not been asked to route (patch-1, patch-2), and a route of
  # the whole block moved the clock wires as well: the port registers' spread went from 49.1 to 51.4 ps on
  # the base outline (signoff-7) and from 54.7 to 62.0 ps on the strip outline (signoff-strip-3). So the
  # touched nets alone lose their wires, and the route stage routes them in a scratch database in which every
  # other routed net is a special net (patch_def.py, patch_route_scratch.tcl) and splices their wires back
  # here (patch_splice.tcl).
  # Timing repair and the incremental global route have already removed the wires of most of them, and of
  # some nets whose pins changed while no cell of theirs moved (the strip enable's old inputs to the moved
  # AO21, first start of patch-8): every net with two pins or more and no wire is routed as well.
  patch_write 5_6_patch $touched $new_cells $changed
  # The route runs in processes of their own (patch_route_scratch.tcl, patch_splice.tcl). The stage is
  # the session's main script, where 'return' is refused: it ends here.
  exit 0
}
# A route of the touched nets alone, with the other wires kept, stopped each time on a pin without an
# access point (DRT-1231) on a net that it had not been asked to route: two scan-enable pins in patch-1,
# and in patch-2, with the wires of 215 nets of abutting cells removed as well, a scan input in the second
# iteration, when the router had ripped up that net's kept wire near the new ones. So every signal and
# clock wire is removed, and the route stage routes the whole block from the guides, as the ECO route does.
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "PATCH: [llength $new_cells] new cells, [llength $changed] cells new or changed ([dict size $touched] nets), wires of $removed nets removed"
write_db $out/5_6_patch_placed.odb
# The route runs in a process of its own (patch_route.tcl).
