# TOUCH OF THE ROUTED DATABASE
# Sign-off of the retrimmed database (signoff-11 on the base outline, signoff-strip-7 on the strip outline)
# left a few misses that need cells: setup on paths that cross the die twice, hold at FF by under 4 ps, slew
# and load on long nets, the spread of the strip outline's port registers, and corner spacing beside a few
# nets. A rerun from the patch stage costs its first scratch round (44 minutes and 44 GB on the base outline,
# route-9), so this stage edits the retrimmed database and routes only the nets that it touches, in the
# patch stage's scratch route (flow.mk, ROUTE_TAG 5_8). Every placed cell stays locked; new and changed cells
# are legalized around them. Each edit is chosen from the timing before it; on the strip outline the setup
# sizing and the hold repair then read the changed nets estimated from placement (WIRES OF CHANGED NETS),
# and on both the final stage's extraction judges them.
set input $::env(FLOW_OUT)/5_7_retrim.odb
set corners {slow fast}
# The port budgets count from the clock arrivals of the built tree.
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
# The retrim stage changed no wire, so the patch stage's extraction holds.
foreach corner $corners {
  read_spef -corner $corner $out/5_6_patch.spef
}
set reports $out/reports
file mkdir $reports
set ::patch_label TOUCH
set ::patch_tag 5_8
set ::sta_pin_names 1
source $::env(FLOW_SCRIPTS)/patch_common.tcl
set unit [$block getDbUnitsPerMicron]

summary before

# LATE CLOCK SUBTREE (strip outline)
# On the strip outline the lookup's registers hang below one buffer of the fifth tree level,
# clkbuf_5_10_0_clk_core_regs (an LVT BUFx12), whose 970 registers read up to 55.6 ps after the mean at SS,
# and 409 of them more than 45 ps after it, against 6 in the rest of the tree (strip-11 input, the retrim
# stage's database). The fifth touch start split two branches below it, whose copies loaded its net, so that
# its other branches' leaves came out 3 ps later and six port registers stayed 50.1 to 51.0 ps after the
# mean at sign-off (signoff-strip-9). So each buffer two levels above the leaves of at least 8 registers over
# clock_late at SS becomes SLVT: on that database the subtree's leaves then read 8.7 ps earlier at SS and
# the latest register of the tree 47.9 ps after the mean, with 7 endpoints under 10 ps of setup at SS and 7
# under 5 ps of hold at FF, as before the swap. A flavour swap keeps the cell's footprint and pins, so its
# wires stay and it is no changed cell below. The late and target offsets of the register moves are 46 and
# 43 ps here, 2 ps below the patch stage's, for the rise that the splits gave the other branches.
if {$::env(VARIANT) eq "strip"} {
  set clock_late 46
  set clock_target 43
  lassign [::clock_arrival::measure clk_core] name port_pins means
  set mean [expr {[dict get $means slow] * 1e12}]
  set spine {}
  dict for {pin corners} $port_pins {
    if {[dict get $corners slow] * 1e12 - $mean <= $clock_late} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set driver [net_driver [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
    for {set level 0} {$level < 2 && $driver ne "NULL" && [is_buffer [$driver getInst]]} {incr level} {
      set driver [net_driver [pin_net [$driver getInst] A]]
    }
    if {$level == 2 && $driver ne "NULL" && [is_buffer [$driver getInst]]} {
      dict incr spine [[$driver getInst] getName]
    }
  }
  dict for {name count} $spine {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {$count < 8 || ![regexp {^(BUFx\w+_ASAP7_75t_)(L|R)$} $master -> stem]} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
    puts "TOUCH: $name ($master) above $count registers over $clock_late ps becomes ${stem}SL"
  }
  summary "after the late subtree's swap" 0
}
lassign [patch_open] before locked
set extra_nets {}
set clock_pins {}
# Nets that this stage has already given buffers, which the later parts leave alone.
set done_nets {}

proc read_file {name} {
  set stream [open $name]
  set text [read $stream]
  close $stream
  return $text
}
proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($::unit)}] [expr {$y / double($::unit)}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc place_at {inst xy} {
  $inst setLocation [expr {round([lindex $xy 0] * $::unit)}] [expr {round([lindex $xy 1] * $::unit)}]
  $inst setPlacementStatus PLACED
}
# The place of a net's driver: its output pin or its input port.
proc driver_location {net} {
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    return [location $driver]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::unit}]]
  }
  return {}
}
# The net of a buffer chain whose driver lies nearest a place, and its distance.
proc nearest_net {net xy} {
  set best $net
  set best_distance 1e9
  foreach link [buffer_chain $net] {
    set from [driver_location $link]
    if {[llength $from] && [distance $from $xy] < $best_distance} {
      set best $link
      set best_distance [distance $from $xy]
    }
  }
  return [list $best $best_distance]
}
# Repeaters from a net's driver to the given load pins: one every `spacing` um on the line to the loads'
# centre, each driving the next, the last driving the pins. Returns the number placed.
proc repeat {net pins spacing cell} {
  set from [driver_location $net]
  set sx 0
  set sy 0
  foreach pin $pins {
    lassign [location [$::block findITerm $pin]] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set to [list [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]]
  set count [expr {int(ceil([distance $from $to] / double($spacing))) - 1}]
  set count [expr {max($count, 1)}]
  set loads $pins
  for {set k $count} {$k >= 1} {incr k -1} {
    set f [expr {double($k) / ($count + 1)}]
    set x [expr {[lindex $from 0] + $f * ([lindex $to 0] - [lindex $from 0])}]
    set y [expr {[lindex $from 1] + $f * ([lindex $to 1] - [lindex $from 1])}]
    insert_buffer -load_pins [pins_of $loads] -buffer_cell $cell -location [list $x $y] \
      -buffer_name touch_repeater -net_name touch_repeater_net
    set new [[net_driver [[$::block findITerm [lindex $loads 0]] getNet]] getInst]
    if {![string match touch_repeater* [$new getName]]} {
      error "touch: no repeater inserted for [lindex $loads 0] on [$net getName]"
    }
    set loads [list "[$new getName]/A"]
    dict set ::done_nets [[pin_net $new Y] getName] 1
  }
  dict set ::done_nets [$net getName] 1
  return $count
}

# The nets over a limit (see ELECTRICAL) and the failing paths (see the split below) are read before any net
# changes: the load check crashed on nets split by hand (patch.tcl).
set slew_limit 320
set slew_margin_limit 310
set scratch_route 1
set cap_margin 0.04
set limit_names [lmap net [limit_nets] {$net getName}]
# The scratch route also routes the held nets within 1.5 um of the notch again (patch_def.py walls,
# flow.mk). On the strip outline two of them, which no stage had touched, came back from the touch stage's
# route 2 to 8% over the slew limit (up to 347.4 ps, strip-11): on that outline such nets are buffered from
# 280 ps. The base outline's touch route left no pin over a limit (route-10, signoff-12).
set wall_slew [dict get {base 0 strip 280} $::env(VARIANT)]
if {$wall_slew} {
  write_def $out/objects/5_8_input.def
  close [open $out/objects/5_8_walls.txt w]
  puts [exec $::env(PYTHON_EXE) $::env(FLOW_SCRIPTS)/patch_def.py walls $out/objects/5_8_input.def \
    $out/objects/5_8_walls.txt 1500 2>@1]
  set walls {}
  foreach name [split [string trim [read_file $out/objects/5_8_walls.txt]] \n] {
    dict set walls $name 1
  }
  set slew_margin_limit $wall_slew
  set cap_margin 0.10
  set wall_limit 0
  foreach net [limit_nets] {
    if {[dict exists $walls [$net getName]] && [$net getName] ni $limit_names} {
      lappend limit_names [$net getName]
      incr wall_limit
    }
  }
  puts "TOUCH: [dict size $walls] nets beside the notch, $wall_limit of them over $wall_slew ps of slew or near the load limit"
  # On this outline every net within 10% of its driver's load limit is buffered, beside the notch or not:
  # a macro data input's driver, u_beat_path.u_buffer.u_build_low.wd_in[161] from _156458_, read 23.08 fF
  # at FF against 23.04 at sign-off of the second and the fifth start (signoff-strip-8, signoff-strip-9)
  # and lay within 10% of the limit in this stage, but was no wall net.
  set near_load 0
  foreach {name net} [margin_nets] {
    if {$name ni $limit_names} {
      lappend limit_names $name
      incr near_load
    }
  }
  set slew_margin_limit 310
  set cap_margin 0.04
  puts "TOUCH: $near_load more nets within 10% of their drivers' load limit"
}
set split_target 5
set split_failing {}
foreach end [find_timing_paths -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 \
               -slack_max $split_target] {
  set pins {}
  foreach pin [[$end path] pins] {
    if {![$pin is_top_level_port]} {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && $inst ne ""} {
        lappend pins [list [$inst getName] [get_property $pin lib_pin_name]]
      }
    }
  }
  lappend split_failing [lreverse $pins]
}

# PORT REGISTERS' CLOCK SPREAD (strip outline)
# Sign-off read 20 of the strip outline's 1,424 clk_core port registers over the spread, up to 55.1 ps after
# the mean at SS (signoff-strip-7). The patch stage's moves to earlier leaves and branch splits
# (patch_clock.tcl) run again on the routed arrivals; the base outline's spread passed (39.9 ps, signoff-11).
if {$::env(VARIANT) eq "strip"} {
  set clock_prefix touch_clock
  set clock_split_half 1
  # About 0.2 ps a um: 8 ps over the 39 um of signoff-strip-8's latest register (patch_clock.tcl).
  set clock_wire_cost 0.2
  source $::env(FLOW_SCRIPTS)/patch_clock.tcl
}

# GATES THAT SEND A LATE INPUT ACROSS THE DIE AND BACK
# On the base outline the zone scanner's pending-mask paths missed setup by 12.5 ps (signoff-11): a late
# input runs about 180 um east to a five-input AND beside its other inputs, whose output runs back over four
# wire buffers to a gate beside the late input's source. Its other four inputs had 63 ps or more to spare.
# Such an AND or OR of three to five inputs on a path under the target, whose late input comes over more than
# 60 um and whose output runs more than 60 um to a single load through buffers only, becomes one gate of
# its other inputs in its place and a two-input gate of the same kind beside the load, which takes that
# gate's output and the late input from the net of its chain nearest the load. The logic is unchanged:
# AND(a, b, c, d, e) = AND(AND(a, c, d, e), b), and so for OR.
set split_reach 60
set split_done {}
set split_count 0
foreach pins $split_failing {
  for {set i 1} {$i < [llength $pins]} {incr i} {
    lassign [lindex $pins [expr {$i - 1}]] inst_name input_pin
    lassign [lindex $pins $i] output_inst output_pin
    set input_name $inst_name/$input_pin
    if {$inst_name ne $output_inst || [dict exists $split_done $inst_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(AND|OR)([3-5])x([0-9]+)_ASAP7_75t_(\w+)$} $master -> kind width drive vt]} {
      continue
    }
    set late [$inst findITerm $input_pin]
    set output [$inst findITerm Y]
    if {$late eq "NULL" || $output eq "NULL"} {
      continue
    }
    # The output's single load through buffers.
    set net [$output getNet]
    set load NULL
    for {set hops 0} {$hops < 16} {incr hops} {
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks $iterm
        }
      }
      if {[llength $sinks] != 1 || [llength [$net getBTerms]]} {
        break
      }
      set sink [lindex $sinks 0]
      if {[is_buffer [$sink getInst]]} {
        set net [pin_net [$sink getInst] Y]
        continue
      }
      set load $sink
      break
    }
    if {$load eq "NULL" || [is_sequential [$load getInst]]} {
      continue
    }
    set here [location $output]
    set there [location $load]
    lassign [nearest_net [$late getNet] $there] near near_distance
    set late_from [driver_location [lindex [buffer_chain [$late getNet]] end]]
    if {[distance $here $there] <= $split_reach || [distance $late_from $here] <= $split_reach
        || $near_distance > 20} {
      continue
    }
    set rest_master [[ord::get_db] findMaster ${kind}[expr {$width - 1}]x${drive}_ASAP7_75t_$vt]
    if {$rest_master eq "NULL"} {
      set rest_master [[ord::get_db] findMaster ${kind}[expr {$width - 1}]x1_ASAP7_75t_$vt]
    }
    set pair_master [[ord::get_db] findMaster ${kind}2x2_ASAP7_75t_$vt]
    if {$rest_master eq "NULL" || $pair_master eq "NULL"} {
      error "touch: no cell for the split of $master"
    }
    dict set split_done $inst_name 1
    incr split_count
    # The gate of the other inputs, in the old gate's place.
    set rest [odb::dbInst_create $block $rest_master touch_split_rest_$split_count]
    $rest setOrient [$inst getOrient]
    place_at $rest [list [expr {[lindex [$inst getLocation] 0] / double($unit)}] [expr {[lindex [$inst getLocation] 1] / double($unit)}]]
    set names {A B C D E}
    set k 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $iterm eq $late} {
        continue
      }
      [$rest findITerm [lindex $names $k]] connect [$iterm getNet]
      incr k
    }
    set late_net [$late getNet]
    set out_net [$output getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        $iterm disconnect
      }
    }
    [$rest findITerm Y] connect $out_net
    odb::dbInst_destroy $inst
    # The two-input gate beside the load.
    set pair [odb::dbInst_create $block $pair_master touch_split_pair_$split_count]
    place_at $pair $there
    set load_net [$load getNet]
    set pair_net [odb::dbNet_create $block touch_split_net_$split_count]
    $pair_net setSigType SIGNAL
    $load disconnect
    $load connect $pair_net
    [$pair findITerm Y] connect $pair_net
    [$pair findITerm A] connect $load_net
    [$pair findITerm B] connect $near
    foreach changed [list $late_net $out_net $load_net $near] {
      dict set extra_nets [$changed getName] $changed
    }
    remove_loadless [list [$late_net getName]] {}
    puts [format "TOUCH: %s (%s) split: %s from %.0f um and the output %.0f um away go to %s beside %s, the late input from %s (%.0f um)" \
      $inst_name $master $input_name [distance $late_from $here] [distance $here $there] [$pair getName] \
      [pin_name $load] [$near getName] $near_distance]
  }
}
puts "TOUCH: $split_count gates split"

# FAR INPUTS OF THE WRITE PORT'S ENABLE
# The patch stage copied the enable's gates next to the clock gate and fed each input from the middle of the
# die over one BUFx16f (patch_enable.tcl). About 250 um of wire behind one buffer broke the slew limit on
# the base outline (522 ps at patch_enable_4/B, signoff-11) and cost the strip outline's enable 183 ps of
# wire (-81.8 ps, signoff-strip-7), where the late input's source gate sits in the middle of the die while
# its own late input passes within 48 um of the clock gate (87 um on the base outline). So each input of a
# gate within 30 um of the clock gate whose net comes from more than 60 um away is fed anew: if its source is
# a logic gate whose latest input has a net of its chain at most half as far from the clock gate as the
# source, the source is copied next to the clock gate with each input from the net of its chain nearest
# there, and each copy's input that is still more than 60 um away is driven over SLVT repeaters every 60 um.
# An input that is not copied gets such repeaters only if its slew at SS is over 300 ps: on the base outline
# the touch stage's first start gave repeaters to every far input, and the one that carried the enable's
# latest path (+2.4 ps before, slew within the limit) lost 42 ps to them (route-10). The buffers and
# originals that are left with no load are removed.
set enable_gate [$block findInst u_evacuator.u_dram_write.u_port_gate.u_cell]
if {$enable_gate eq "NULL"} {
  error "touch: no write-port clock gate"
}
set gate_at [location [$enable_gate findITerm ENA]]
set enable_reach 60
set near_gates {}
set front [list [chain_source [pin_net $enable_gate ENA]]]
while {[llength $front]} {
  set next {}
  foreach inst $front {
    if {$inst eq "NULL" || [dict exists $near_gates [$inst getName]] || [is_sequential $inst]} {
      continue
    }
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "NULL" || [distance [location $output] $gate_at] > 30} {
      continue
    }
    dict set near_gates [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next [chain_source [$iterm getNet]]
      }
    }
  }
  set front $next
}
puts "TOUCH: [dict size $near_gates] gates next to the clock gate: [lsort [dict keys $near_gates]]"
# Far input pins, by net.
proc far_inputs {gates} {
  set far {}
  foreach inst $gates {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set from [driver_location [$iterm getNet]]
      if {[llength $from] && [distance $from $::gate_at] > $::enable_reach} {
        dict lappend far [[$iterm getNet] getName] [pin_name $iterm]
      }
    }
  }
  return $far
}
set far [far_inputs [dict values $near_gates]]
set copies {}
set copied {}
set enable_row 0
dict for {name pins} $far {
  set net [$block findNet $name]
  set source [chain_source $net]
  if {$source eq "NULL" || [is_sequential $source] || [is_buffer $source] || [dict exists $near_gates [$source getName]]} {
    continue
  }
  # The source's latest input, and the nets of each input's chain nearest the clock gate.
  set latest ""
  set latest_slack 1e9
  set inputs {}
  foreach iterm [$source getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set slack [get_property [pins_of [list [pin_name $iterm]]] slack_max]
    if {$slack < $latest_slack} {
      set latest [[$iterm getMTerm] getName]
      set latest_slack $slack
    }
    dict set inputs [[$iterm getMTerm] getName] [nearest_net [$iterm getNet] $gate_at]
  }
  if {$latest eq "" || [lindex [dict get $inputs $latest] 1] > 0.5 * [distance [driver_location $net] $gate_at]} {
    continue
  }
  set copy [odb::dbInst_create $block [$source getMaster] touch_enable_[incr enable_row]]
  place_at $copy [list [expr {[lindex $gate_at 0] - 3 - 2 * ($enable_row % 2)}] [expr {[lindex $gate_at 1] + 2 * ($enable_row / 2)}]]
  dict for {pin item} $inputs {
    [$copy findITerm $pin] connect [lindex $item 0]
    dict set extra_nets [[lindex $item 0] getName] [lindex $item 0]
  }
  set copy_net [odb::dbNet_create $block touch_enable_net_$enable_row]
  $copy_net setSigType SIGNAL
  foreach iterm [$copy getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $copy_net
    }
  }
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    $iterm disconnect
    $iterm connect $copy_net
  }
  dict set copies [$copy getName] $copy
  dict set copied [$source getName] 1
  dict set extra_nets $name $net
  puts [format "TOUCH: enable input %s: %s copied as %s (latest input %s at %.1f ps, %.0f um from the clock gate)" \
    $name [$source getName] [$copy getName] $latest $latest_slack [lindex [dict get $inputs $latest] 1]]
  remove_loadless [list $name] $copied
}
set repeated 0
dict for {name pins} [far_inputs [concat [dict values $near_gates] [dict values $copies]]] {
  set net [$block findNet $name]
  set worst 0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property [pins_of [list $pin]] slew_max])}]
  }
  if {![string match touch_enable_* [lindex [split [lindex $pins 0] /] 0]] && $worst <= 300} {
    puts [format "TOUCH: enable input %s: %.1f ps at SS, kept" $name $worst]
    continue
  }
  set count [repeat $net $pins $enable_reach BUFx12f_ASAP7_75t_SL]
  incr repeated $count
  puts [format "TOUCH: enable input %s: %d repeaters to %d pins (%.1f ps at SS before)" $name $count [llength $pins] $worst]
}
puts "TOUCH: [dict size $copies] enable sources copied, $repeated repeaters on far enable inputs"

# ELECTRICAL
# Nets over the slew or load limit at SS, or within the patch stage's margins of it (310 ps, 4% of the
# load limit), that this stage has not already changed. A net of at most four loads gets repeaters on the
# line to its loads, one every 60 um and at least one, so that its driver sees a short wire. A wider net has
# its loads cut along its longer side into groups of at most 16 loads and 60 um, each behind a BUFx12f at
# the group's centre, and a driver that is a buffer under x6 becomes a BUFx6f of its flavor. The strip
# outline's misses (signoff-strip-7) were scan-enable nets of 33 loads behind a BUFx2 (up to 335 ps), single
# loads at the end of wires of about 190 um (350 ps), a net of 11 loads over 170 um behind a BUFx2, and two
# AOI21x1 that drive macro data inputs 60 to 80 um away (24.6 fF against 23.04).
# On the strip outline a group of loads more than 80 um from its driver gets repeaters in place of its
# buffer: the touch stage's second start gave one buffer to five loads about 180 um from their BUFx12f
# (net3088, a net beside the notch), whose slew had come back from the touch route at 328 ps at SS and 324
# at TT and FF, so that the wire alone sets it (strip-11). The base outline's nets over a limit met every
# limit after the touch route (route-10, signoff-12).
set far_group [dict get {base 0 strip 80} $::env(VARIANT)]
set electrical 0
foreach name $limit_names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $done_nets $name]} {
    continue
  }
  set from [driver_location $net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list [pin_name $iterm] {*}[location $iterm]]
    }
  }
  if {![llength $from] || ![llength $loads]} {
    puts "TOUCH: net $name over a limit has no driver or no cell load, and keeps its wires"
    continue
  }
  if {[llength $loads] <= 4} {
    set count [repeat $net [lmap load $loads {lindex $load 0}] 60 BUFx12f_ASAP7_75t_L]
    puts [format "TOUCH: net %s (%d loads): %d repeaters" $name [llength $loads] $count]
    incr electrical
    continue
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set groups [expr {max(int(ceil([llength $loads] / 16.0)), int(ceil(max($span_x, $span_y) / 60.0)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  set placed 0
  for {set g 0} {$g < $groups} {incr g} {
    set group [lrange $sorted [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
    if {![llength $group]} {
      continue
    }
    set gx 0
    set gy 0
    foreach load $group {
      set gx [expr {$gx + [lindex $load 1]}]
      set gy [expr {$gy + [lindex $load 2]}]
    }
    set centre [list [expr {$gx / [llength $group]}] [expr {$gy / [llength $group]}]]
    if {$far_group && [distance $from $centre] > $far_group} {
      incr placed [repeat $net [lmap load $group {lindex $load 0}] 60 BUFx12f_ASAP7_75t_L]
      continue
    }
    insert_buffer -load_pins [pins_of [lmap load $group {lindex $load 0}]] -buffer_cell BUFx12f_ASAP7_75t_L \
      -location [list [expr {$gx / [llength $group]}] [expr {$gy / [llength $group]}]] \
      -buffer_name touch_buffer -net_name touch_net
    incr placed
  }
  set driver [net_driver $net]
  set upsized ""
  if {$driver ne "NULL" && [regexp {^BUFx[2-4]f?_ASAP7_75t_(\w+)$} [[[$driver getInst] getMaster] getName] -> vt]} {
    set upsized " and its driver [[$driver getInst] getName] a BUFx6f"
    [$driver getInst] swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$vt]
  }
  dict set done_nets $name 1
  puts [format "TOUCH: net %s (%d loads over %.0f um): %d buffers%s" $name [llength $loads] \
    [expr {max($span_x, $span_y)}] $placed $upsized]
  incr electrical
}
puts "TOUCH: $electrical nets over a limit buffered"

# WIRES OF CHANGED NETS
# A net whose pins this stage changed keeps its old extracted wire in this session, and a new net has none.
# In the fifth start on the strip outline (strip-11) a repeater took a scan hop's 21 fF of old wire off the
# launching register's output, which still drove it here: the hop read 24.9 ps of hold at FF in this
# session and -11.5 ps at sign-off (signoff-strip-9), where that wire had become 1.9 fF. So before the
# repairs, every signal net of a cell that is new or has moved, and every signal net in extra_nets, is
# estimated afresh from placement (a Steiner tree on the platform's layer values; that net read 2.7 fF so).
# The estimator needs a whole estimate first, and the extraction is then read again for every other net;
# with the source left at placement, the repairs below estimate the nets that they change in the same way.
# insert_buffer stopped in that state (EST-0104, strip-12's first try), so it comes after the
# buffering above. Clock nets keep the extra hold uncertainty of the clock part. On the base outline the
# stage runs without this estimate, as in route-10 (signoff-12): with it and a hold margin of 9 ps (route-11)
# the final stage read setup -5.9 ps at u_evacuator.u_release.u_back_writer.ptr[7], where route-10 passed.
set estimate_changed [dict get {base 0 strip 1} $::env(VARIANT)]
# Estimates each net of the dict (name to database net) from placement, through the timer's net of its first
# pin, and invalidates the delays; returns the number estimated.
proc estimate_nets_now {nets} {
  set count 0
  dict for {name net} $nets {
    set pin ""
    foreach iterm [$net getITerms] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      break
    }
    if {$pin ne ""} {
      est::estimate_parasitic_net [get_nets -of_objects [pins_of [list $pin]]]
      incr count
    }
  }
  sta::delays_invalid
  return $count
}
if {$estimate_changed} {
  estimate_parasitics -placement
  # The clock part reuses the name corners for its arrivals, so the corners are named here.
  foreach corner {slow fast} {
    read_spef -corner $corner $out/5_6_patch.spef
  }
  set state [cell_state]
  set estimate_nets {}
  foreach {name cell} $state {
    if {[dict exists $before $name] && [lrange [dict get $before $name] 1 end] eq [lrange $cell 1 end]} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
        dict set estimate_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $extra_nets {
    if {[$net getSigType] eq "SIGNAL"} {
      dict set estimate_nets $name $net
    }
  }
  est::set_parasitics_src placement
  set estimated [estimate_nets_now $estimate_nets]
  puts "TOUCH: $estimated changed signal nets estimated from placement"
  summary "after the estimate of changed nets"
}

# SETUP
# Paths under 8 ps at SS have their drivers sized up in place, SLVT allowed, as in the patch stage: the touch
# stage's first start left the base outline's context-table phase register at +0.7 ps in the final stage
# (route-10). The flow's setup at SS read within 0.1 ps of sign-off's on the retrimmed databases
# (signoff-11, signoff-strip-7).
repair_timing -setup -setup_margin 8 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
summary "after setup sizing" 0

# HOLD
# Sign-off read hold 0.5 ps short at FF at two macro data inputs on the base outline and 3.8 ps short at
# three scan inputs on the strip outline (signoff-11, signoff-strip-7), where the retrim stage had read them
# met. Hold is repaired to 5 ps at SS and FF, with the patch stage's extra uncertainty on port paths, without
# SLVT. On the strip outline the margin is 9 ps: the estimate of changed nets read this stage's hold at
# least 5.34 ps after a repair to 5 ps, and sign-off read 1.7 ps at FF at a count-unit macro's address input
# behind one of its repeaters (strip-12, signoff-strip-10), about 3.6 ps less. The sign-off command's notes
# on closing also count 4 to 6 ps of hold that flat timing at a top may take from a block. The base outline
# keeps the 5 ps of route-10 (see WIRES OF CHANGED NETS).
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
port_hold_uncertainty $clock_pins
# On the strip outline the changed nets are estimated once more for the hold repair, on M6's resistance and
# capacitance, the lowest of the signal layers, so that a long wire reads no slower than its route: on
# strip-12's touched database that macro address input read 7.8 ps of hold at FF on the platform's default
# wire values, 5.5 on M4's and 1.5 on M6's, where the wire to the pin took 12.3, 8.9 and 5.9 ps; routed it
# read 1.7 ps with 7.9 ps of wire (signoff-strip-10, and strip-13 with a margin of 9 ps but without this
# estimate). The hold buffers that the repair adds are estimated on the same values.
if {$::env(VARIANT) eq "strip"} {
  set_wire_rc -signal -layer M6
  estimate_nets_now $estimate_nets
  summary "with the changed nets on M6's wire values" 0
}
repair_timing -hold -hold_margin [dict get {base 5 strip 9} $::env(VARIANT)] -max_buffer_percent 1
summary "after hold repair" 0

# CORNER SPACING
# Sign-off's routing check found corner-spacing pairs that the router had not marked: on the base outline two
# on M2 between a wire and a register's pin and one on M5 (signoff-11), on the strip outline one on M5 and one
# on M6 (signoff-strip-7), and on the strip outline again one on M5 between _114043_, routed again here,
# and net5079 (signoff-strip-8). These nets lose their wires and are routed again with the touched nets.
set marker_nets [dict get {
  base {_007539_ _064731_ _106591_ net3054}
  strip {_114043_ _120314_ _120452_ net5079}
} $::env(VARIANT)]
foreach name $marker_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "touch: no net $name"
  }
  dict set extra_nets $name $net
}

lassign [patch_legalize $before $locked $extra_nets] new_cells changed touched
source $::env(FLOW_SCRIPTS)/fill.tcl
fill_rows
# New buffers and fillers take the supply by the database's global connection rules.
global_connect
global_route -end_incremental -congestion_report_file $reports/5_8_congestion.rpt
patch_write 5_8_touch $touched $new_cells $changed
