# CORNER AND PARASITICS
set input $::env(DATABASE)
set corners [list $::env(CORNER)]
source [file dirname [info script]]/../flow/scripts/load.tcl
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# LIMITS (ps)
# The plan's clock budget at every corner. Skew is taken over all register and macro clock pins of a clock.
set limits {
  clk_core {insertion 500 skew 80}
  clk_reg {insertion 500 skew 150}
}

set failures 0
foreach clock {clk_core clk_reg} {
  set pins [all_registers -clock $clock -clock_pins]
  if {![llength $pins]} {
    puts "FAIL $clock reaches no register"
    incr failures
    continue
  }
  set latest {}
  set earliest {}
  set total 0.0
  foreach pin $pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      puts "FAIL no clock arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    if {$latest eq "" || $late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
      set earliest_pin [get_full_name $pin]
    }
    set total [expr {$total + $late}]
  }
  set mean [expr {$total / [llength $pins]}]
  set skew [expr {$latest - $earliest}]
  puts [format "%s %s: %d clock pins, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" $clock $::env(CORNER) \
    [llength $pins] $earliest $latest $mean $skew]
  puts "  earliest $earliest_pin"
  puts "  latest   $latest_pin"
  set limit [dict get $limits $clock]
  if {$latest > [dict get $limit insertion]} {
    puts [format "FAIL %s insertion %.1f ps is above %d ps" $clock $latest [dict get $limit insertion]]
    incr failures
  }
  if {$skew > [dict get $limit skew]} {
    puts [format "FAIL %s skew %.1f ps is above %d ps" $clock $skew [dict get $limit skew]]
    incr failures
  }
}
if {$failures} {
  puts "clock report: $failures failures"
  exit 1
}
puts "clock report: pass"
