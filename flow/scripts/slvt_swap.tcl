# SLVT SWAP ON FAILING PATHS
# Shared by the ECO stage (eco.tcl) and the swap stage (swap.tcl). The kit's flavors share one footprint and
# one pin layout, so a swap changes no wire. The caller sets ::block.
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

# Paths within the margin are swapped too: in the ECO stage the route that follows is new and its wires
# differ from those extracted, and after the swap stage the patch stage's buffers and rerouted nets still
# change some wires.
proc swap_failing_paths {margin} {
  set swapped 0
  set ends [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max $margin]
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

# Passes until none swaps a cell or the share reaches 24% against the specification's 25%.
proc swap_passes {label margin passes} {
  for {set pass 1} {$pass <= $passes && [slvt_share] < 0.24} {incr pass} {
    set swapped [swap_failing_paths $margin]
    puts [format "%s: swap pass %d, %d cells to SLVT, SLVT share %.1f%%" $label $pass $swapped [expr {100 * [slvt_share]}]]
    report_worst_slack -max
    report_tns
    if {!$swapped} {
      break
    }
  }
}
