# SHARED PARTS OF THE ROUTED-DATABASE PATCHES
# Sourced after load.tcl by the patch stage (patch.tcl) and the touch stage (touch.tcl), which set ::block,
# ::out and ::reports. ::patch_label heads their log lines and ::patch_tag their report names.
if {![info exists ::patch_label]} {
  set ::patch_label PATCH
}
if {![info exists ::patch_tag]} {
  set ::patch_tag 5_6
}

# PIN NAMES
# The timer's names have no escapes, and in a list the database's names (escaped brackets) match nothing.
# The patch stage passes them unchanged, so that its results repeat: in its log of route-9, 982 pins named so
# were not found, and their port-path uncertainty or buffer was not set. The touch stage sets
# ::sta_pin_names, and its names lose their escapes.
if {![info exists ::sta_pin_names]} {
  set ::sta_pin_names 0
}
proc pins_of {names} {
  if {$::sta_pin_names} {
    set names [lmap name $names {string map {\\ {}} $name}]
  }
  return [get_pins $names]
}

# TIMING AND CELL STATE
proc summary {label {limits 1}} {
  set text [format "%s %s: setup %.2f ps, hold %.2f ps" $::patch_label $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  if {$limits} {
    append text [format ", slew misses %d, capacitance misses %d" \
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  }
  puts $text
}
proc cell_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# OPENING OF A PATCH
# The fillers go and every placed cell is locked; returns the cells' state and the locked cells. The
# guides read back from the routed database miss pins whose access the detailed route changed (GRT-0304,
# eco-4), so the global route is built again before the incremental session opens, with the layer
# reservation of the global-route stage: the ECO stage's global route went without it, and the strip
# outline's route from the ECO's guides began with 69,722 violations against 52,735 (strip-7).
proc patch_open {} {
  remove_fillers
  set before [cell_state]
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.4
  global_route -congestion_iterations 50 -congestion_report_file $::reports/${::patch_tag}_congestion_before.rpt
  global_route -start_incremental
  return [list $before $locked]
}

# NETS OVER A LIMIT
# The nets over ::slew_margin_limit at SS (with over 16 loads, over the kit's ::slew_limit), or over the
# load limit or within ::cap_margin of it, read from the timer's reports.
proc limit_nets {} {
  set file [file join $::reports ${::patch_tag}_electrical.txt]
  set_max_transition $::slew_margin_limit [current_design]
  report_check_types -max_slew -max_capacitance -violators > $file
  # A design limit far above the kit's leaves the kit's own limits in force again.
  set_max_transition 100000 [current_design]
  set stream [open $file]
  set nets {}
  set kind ""
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {[regexp {^max (slew|capacitance)} $line -> kind]} {
      continue
    }
    if {$line eq "" || [regexp {^(Pin\s+Limit|-+$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)$} $line -> name limit value]} {
      error "unparsed line in $file: $line"
    }
    if {[string first / $name] < 0 && [llength [get_ports -quiet $name]]} {
      continue
    }
    # The database's names keep their escapes, so the net is taken from the timing graph's object.
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
    if {$net eq "NULL" || $net eq ""} {
      error "no net on $name"
    }
    if {[$net getSigType] eq "CLOCK"} {
      continue
    }
    if {$kind eq "slew" && $value <= $::slew_limit && [llength [$net getITerms]] > 17} {
      puts "$::patch_label: net [$net getName] at $value ps is within the kit's slew limit and has over 16 loads: kept"
      continue
    }
    dict set nets [$net getName] $net
  }
  close $stream
  if {$kind eq ""} {
    error "no limit section in $file"
  }
  # The route of the touched nets changes their neighbours' coupling, and sign-off read a driver that the
  # flow had under its limit 2.3% over it at FF (patch-7, signoff-8: _200631_/Y 23.58 fF against 23.04).
  # So a driver whose load is within cap_margin of its cell's Liberty limit, at either corner, is buffered
  # too. The design limit set here is the margin below the kit's smallest limit (23.04 fF), which flags a
  # superset; each pin is then held to its own cell's limit, read from the slow-corner Liberty files.
  if {$::scratch_route} {
    foreach {name net} [margin_nets] {
      if {![dict exists $nets $name]} {
        puts "$::patch_label: net $name is within [expr {round($::cap_margin * 100)}]% of its driver's load limit"
      }
      dict set nets $name $net
    }
  }
  return [dict values $nets]
}
proc lib_cap_limits {} {
  set limits {}
  set files [glob $::platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_2\[12\]*.lib*]
  foreach file $files {
    set cell ""
    foreach line [split [exec zcat -f $file] "\n"] {
      if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
        continue
      }
      if {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line -> value]} {
        if {![dict exists $limits $cell] || $value < [dict get $limits $cell]} {
          dict set limits $cell $value
        }
      }
    }
  }
  if {[dict size $limits] < 100} {
    error "only [dict size $limits] cells with a load limit in [llength $files] Liberty files"
  }
  return $limits
}
proc margin_nets {} {
  set limits [lib_cap_limits]
  set file [file join $::reports ${::patch_tag}_capacitance_margin.txt]
  set_max_capacitance [expr {(1.0 - $::cap_margin) * 23.04}] [current_design]
  report_check_types -max_capacitance -violators > $file
  set_max_capacitance 100000 [current_design]
  set stream [open $file]
  set nets {}
  set section 0
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {[regexp {^max capacitance} $line]} {
      set section 1
      continue
    }
    if {$line eq "" || [regexp {^(Pin\s+Limit|-+$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)$} $line -> name limit value]} {
      error "unparsed line in $file: $line"
    }
    if {[string first / $name] < 0} {
      continue
    }
    set pin [get_pins $name]
    set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    set cell [lindex [split $cell /] end]
    if {![dict exists $limits $cell]} {
      # The macros' views set no load limit, so only the design limit set here reached them.
      set master [[ord::get_db] findMaster $cell]
      if {$master ne "NULL" && [$master isBlock]} {
        continue
      }
      error "no load limit for $cell ($name) in the Liberty files"
    }
    if {$value <= (1.0 - $::cap_margin) * [dict get $limits $cell]} {
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net getSigType] eq "CLOCK"} {
      continue
    }
    dict set nets [$net getName] $net
  }
  close $stream
  if {!$section} {
    error "no capacitance section in $file"
  }
  return $nets
}

# NETS, DRIVERS AND BUFFER CHAINS
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)[0-9a-z]+_ASAP7_75t_} [[$inst getMaster] getName]]
}
proc is_sequential {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}
# Nets from a net back through its buffers to the driver that is not a buffer (a cell or a port).
proc buffer_chain {net} {
  set chain [list $net]
  for {set hops 0} {$hops < 16} {incr hops} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set net [pin_net [$driver getInst] A]
    lappend chain $net
  }
  return $chain
}
proc chain_source {net} {
  set driver [net_driver [lindex [buffer_chain $net] end]]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

# Removes the buffers, and the gates named in the dict removable, that are left with no load, back from the
# named nets. A net that keeps a load, or whose driver stays, is routed again (::extra_nets). Returns the number of
# cells removed.
proc remove_loadless {names removable} {
  set removed 0
  while {[llength $names]} {
    set net [$::block findNet [lindex $names 0]]
    set names [lrange $names 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [net_driver $net]
    if {$loads || $driver eq "NULL"} {
      dict set ::extra_nets [$net getName] $net
      continue
    }
    set inst [$driver getInst]
    if {!([is_buffer $inst] || [dict exists $removable [$inst getName]])} {
      dict set ::extra_nets [$net getName] $net
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend names [[$iterm getNet] getName]
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        $iterm disconnect
      }
    }
    if {[dict exists $::extra_nets [$net getName]]} {
      dict unset ::extra_nets [$net getName]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}

# HOLD UNCERTAINTY OF PORT PATHS
# The capturing registers of paths from input ports within 20 ps of hold take 10 ps more hold uncertainty
# for the repair; a register in clock_pins (on a changed clock leaf) keeps the 20 ps of the clock part.
proc port_hold_uncertainty {clock_pins} {
  set port_clock_pins {}
  foreach path [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                  -slack_max 20] {
    set pin [get_property $path endpoint]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || $inst eq ""} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      # A register on a changed clock leaf keeps its 20 ps from the clock part.
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK" && $name ni $clock_pins} {
        dict set port_clock_pins $name 1
      }
    }
  }
  if {[dict size $port_clock_pins]} {
    set_clock_uncertainty -hold 10 [pins_of [dict keys $port_clock_pins]]
  }
  puts "$::patch_label: [dict size $port_clock_pins] registers behind input ports with 10 ps more hold uncertainty"
}

# LEGALIZATION AND TOUCHED NETS
# The cells that are new or resized are legalized around the locked ones. Every cell that is new, or whose
# master or place changed, has all its nets in the touched list, with those of extra_nets. Returns the new
# cells, the changed cells and the touched nets.
proc patch_legalize {before locked extra_nets} {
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
      [$::block findInst $name] setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set after [cell_state]

  # Every cell that is new, or whose master or place changed, has the wires of all its nets removed.
  set changed {}
  set touched $extra_nets
  foreach {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      lappend changed $name
      foreach iterm [[$::block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  return [list $new_cells $changed $touched]
}

# DATABASE FOR THE SCRATCH ROUTE
# Every touched net, and every net with two pins or more and no wire, loses its wires, and the stage's net
# list, layer widths, database, DEF and guides are written for the scratch route (flow.mk).
proc patch_write {stage touched new_cells changed} {
  set unwired 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} {
      continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      dict set touched [$net getName] $net
      incr unwired
    }
  }
  puts "$::patch_label: $unwired nets without wires routed as well"
  set removed 0
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  set stream [open $::out/${stage}_nets.txt w]
  foreach name [lsort [dict keys $touched]] {
    puts $stream $name
  }
  close $stream
  set stream [open $::out/${stage}_widths.txt w]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      puts $stream "[$layer getName]=[$layer getWidth]"
    }
  }
  close $stream
  puts "$::patch_label: [llength $new_cells] new cells, [llength $changed] cells new or changed, wires of $removed of [dict size $touched] touched nets removed"
  write_db $::out/${stage}_placed.odb
  file mkdir $::out/objects
  write_def $::out/objects/${stage}_placed.def
  write_guides $::out/objects/${stage}.guide
}
