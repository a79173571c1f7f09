# THRESHOLD TRIM OF THE ROUTED DATABASE
# The routed ECO database missed hold by 15.8 ps at FF on scan paths and slew on 106 pins at SS in sign-off
# (signoff-4). Its wires are kept: cells are only swapped between the kit's threshold flavors, which share
# one footprint and one pin layout, so that no wire changes and only the GDS takes the new layouts. The
# stage reads the routed database's own extracted wires at SS and FF.
# The retrim stage runs the same steps on the patched database (retrim.tcl sets trim_from and trim_to).
# The trim stage reads the routed database that the flow names (ROUTED in flow.mk): the swap stage's, or
# the ECO route's.
if {![info exists trim_from]} {
  set trim_from $::env(ROUTED)
  set trim_to 5_5_trim
}
set tag [string range $trim_to 0 2]
set input $::env(FLOW_OUT)/$trim_from.odb
set corners {slow fast}
# The port budgets count from the clock arrivals of the built tree.
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]
# The swap or ECO stage read the SLVT layouts into the database; hold buffers may be RVT, whose layouts are read here.
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL"} {
  read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $out/$trim_from.spef
}
set reports $out/reports
file mkdir $reports

# Setup must stay above this (ps, the timer's unit, as for every slack here) on every cell that a swap slows.
set setup_guard 40
# Hold is repaired to this margin at both corners: sign-off read hold 5.4 ps worse at FF than the final stage
# (signoff-4 against eco-4).
set hold_margin 10

proc flavor {inst} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
    return $vt
  }
  return ""
}
proc swap_flavor {inst vt} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] "_ASAP7_75t_$vt" name
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name for [$inst getName]"
  }
  $inst swapMaster $master
}
proc summary {label} {
  puts [format "TRIM %s: setup %.2f ps, hold %.2f ps, slew misses %d, capacitance misses %d" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
proc output_slack {inst side} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slack [get_property $pin slack_$side]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
proc logic_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [flavor $inst] ne ""}]
}
summary before

# LATE CLOCK BRANCHES
# Sign-off holds the clk_core registers on port paths within 50 ps of the mean clock arrival at every corner,
# and the lookup's registers arrived up to 60.7 ps after it at SS (signoff-4), all below a few branches of
# the tree. A clock buffer whose registers arrive, for the most part, more than 40 ps after the mean at SS
# is swapped to SLVT, and so is the buffer above it once all of its buffers are; each pass measures again.
# The arrivals are midway between early and late, from the SDC's own measure.
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return NULL
}
proc late_branches {limit} {
  lassign [::clock_arrival::measure clk_core] name pins means
  set mean [dict get $means slow]
  set late 0
  set worst -1
  set worst_pin ""
  set leaves {}
  dict for {pin corners} $pins {
    if {![dict exists $corners slow]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set driver [clock_driver [$inst findITerm [get_property $pin lib_pin_name]]]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set offset [expr {[dict get $corners slow] - $mean}]
    if {$offset > $worst} {
      set worst $offset
      set worst_pin [get_full_name $pin]
    }
    set over [expr {$offset > $limit * 1e-12}]
    incr late $over
    dict set leaves [$driver getName] total [expr {[dict exists $leaves [$driver getName] total] ? [dict get $leaves [$driver getName] total] + 1 : 1}]
    dict set leaves [$driver getName] late [expr {([dict exists $leaves [$driver getName] late] ? [dict get $leaves [$driver getName] late] : 0) + $over}]
  }
  set found {}
  dict for {name counts} $leaves {
    if {2 * [dict get $counts late] > [dict get $counts total]} {
      lappend found [$::block findInst $name]
    }
  }
  puts [format "TRIM: latest register %s, %.1f ps after the mean at SS" $worst_pin [expr {$worst * 1e12}]]
  return [list $late [format %.1f [expr {$mean * 1e12}]] $found]
}
set clock_swapped 0
for {set pass 1} {$pass <= 4} {incr pass} {
  lassign [late_branches 40] late mean leaves
  set swapped 0
  set parents {}
  foreach leaf $leaves {
    if {[flavor $leaf] ne "SL"} {
      swap_flavor $leaf SL
      incr swapped
    }
    set parent [clock_driver [$leaf findITerm A]]
    if {$parent ne "NULL" && [string match BUF* [[$parent getMaster] getName]]} {
      dict set parents [$parent getName] $parent
    }
  }
  # A buffer above goes to SLVT when every buffer that it drives is SLVT.
  dict for {name parent} $parents {
    set all 1
    foreach pin [[[$parent findITerm Y] getNet] getITerms] {
      set inst [$pin getInst]
      if {[$pin isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && [flavor $inst] ne "SL"} {
        set all 0
      }
    }
    if {$all && [flavor $parent] ne "SL"} {
      swap_flavor $parent SL
      incr swapped
    }
  }
  incr clock_swapped $swapped
  summary "clock pass $pass, mean $mean ps, $late registers over 40 ps late, $swapped clock buffers to SLVT"
  if {!$swapped} {
    break
  }
}

# ELECTRICAL
# A driver of a net that misses the slew or capacitance limit at SS is swapped to SLVT, whose stronger
# drive sharpens the edge; the share stays within the specification's 25%.
proc electrical_drivers {} {
  set file [file join $::reports ${::tag}_electrical.txt]
  report_check_types -max_slew -max_capacitance -violators > $file
  set stream [open $file]
  set drivers {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*$} $line] || [regexp {^(max slew|max capacitance|Pin\s+Limit|-+$)} [string trim $line]]} {
      continue
    }
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} [string trim $line] -> name]} {
      error "unparsed line in $file: $line"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "no pin $name"
    }
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets [get_full_name $net]] -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      if {$inst ne "NULL" && [logic_cell $inst]} {
        dict set drivers [$inst getName] $inst
      }
    }
  }
  close $stream
  return [dict values $drivers]
}
for {set pass 1} {$pass <= 3} {incr pass} {
  set swapped 0
  foreach inst [electrical_drivers] {
    if {[flavor $inst] ne "SL"} {
      swap_flavor $inst SL
      incr swapped
    }
  }
  summary "electrical pass $pass, $swapped drivers to SLVT"
  if {!$swapped} {
    break
  }
}

# HOLD
# A path that misses hold by less than the margin at either corner gets slower cells, in this order: its
# buffers, its other logic cells, then its launching register, each only where setup keeps the guard.
# A cell goes from SLVT to LVT and from LVT to RVT, one step a pass.
proc slower {vt} {
  return [dict get {SL L L R R ""} $vt]
}

proc hold_candidates {path} {
  set buffers {}
  set logic {}
  set launch {}
  foreach pin [lrange [[$path path] pins] 0 end-1] {
    if {[$pin is_top_level_port] || [sta::is_clock $pin]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || ![logic_cell $inst]} {
      continue
    }
    set name [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $name]} {
      set launch [list $inst]
    } elseif {[regexp {^(BUF|HB)} $name]} {
      lappend buffers $inst
    } else {
      lappend logic $inst
    }
  }
  return [list $buffers $logic $launch]
}
# The paths are read out before any swap, since a swap invalidates the timer's path objects.
proc hold_paths {margin} {
  set found {}
  foreach corner $::corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 5000 -endpoint_path_count 1 \
                    -slack_max $margin] {
      lappend found [list [get_full_name [get_property $path endpoint]] [hold_candidates $path]]
    }
  }
  return $found
}
for {set pass 1} {$pass <= 8} {incr pass} {
  set swapped 0
  set stuck 0
  set done {}
  foreach item [hold_paths $hold_margin] {
    lassign $item end groups
    if {[dict exists $done $end]} {
      continue
    }
    dict set done $end 1
    set changed 0
    foreach group $groups {
      foreach inst $group {
        set vt [slower [flavor $inst]]
        if {$vt eq "" || [output_slack $inst max] < $::setup_guard} {
          continue
        }
        swap_flavor $inst $vt
        incr changed
      }
      if {$changed} {
        break
      }
    }
    if {$changed} {
      incr swapped $changed
    } else {
      incr stuck
    }
  }
  summary "hold pass $pass, $swapped cells slower, [dict size $done] endpoints within $hold_margin ps, $stuck with no cell left"
  if {!$swapped} {
    break
  }
}

set counts {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set vt [flavor $inst]
  if {$vt ne "" && ![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    dict incr counts $vt
  }
}
puts "TRIM: flavors $counts"
summary after
foreach corner $corners {
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $reports/${tag}_hold_$corner.txt
  report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1 > $reports/${tag}_setup_$corner.txt
}
write_db $out/$trim_to.odb
