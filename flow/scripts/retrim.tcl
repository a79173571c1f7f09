# RETRIM OF THE PATCHED DATABASE
# The patch stage routes the whole block again, so some nets come back a little longer than before: on
# the base outline 25 pins over the slew limit by up to 5.3 ps on eight nets, six of them with LVT drivers
# (final stage on patch-4). The trim stage's swaps, which change no wire, run again on the patched
# database and its own extraction.
set trim_from 5_6_patch
set trim_to 5_7_retrim
source $::env(FLOW_SCRIPTS)/trim.tcl

# SETUP
# On the strip outline the patch stage's scratch route with the branch splits left one endpoint 0.06 ps short
# at SS in the retrim stage (patch-11: u_evacuator.u_dram_write.spare_valid to dram_w_data[54], through the
# chain of wire buffers that carries the write port's ready across the die) and four more within 6 ps. Each
# endpoint under the target at SS has the cells of its worst path swapped one flavor faster (RVT to LVT,
# LVT to SLVT), each only where hold keeps the guard at both corners; each pass measures again. The base
# outline takes the same target: on the mended netlist its patch stage split nets whose new wires it could
# not time (route-9).
set setup_target 6
set hold_guard 20
proc faster {vt} {
  return [dict get {R L L SL SL ""} $vt]
}
proc setup_worst {} {
  set worst 1e9
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
puts [format "RETRIM setup before: %.2f ps at SS" [setup_worst]]
for {set pass 1} {$pass <= 4} {incr pass} {
  # The paths are read out before any swap, since a swap invalidates the timer's path objects.
  set candidates {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $setup_target] {
    set cells {}
    foreach pin [[$path path] pins] {
      if {[$pin is_top_level_port] || [sta::is_clock $pin]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && [logic_cell $inst] && $inst ni $cells} {
        lappend cells $inst
      }
    }
    lappend candidates [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $cells]
  }
  set swapped 0
  set done {}
  foreach item $candidates {
    lassign $item end slack cells
    foreach inst $cells {
      if {[dict exists $done [$inst getName]]} {
        continue
      }
      dict set done [$inst getName] 1
      set vt [faster [flavor $inst]]
      if {$vt eq "" || [output_slack $inst min] < $hold_guard} {
        continue
      }
      swap_flavor $inst $vt
      incr swapped
    }
  }
  puts [format "RETRIM setup pass %d: %d endpoints under %d ps, %d cells faster: %.2f ps at SS" $pass \
    [llength $candidates] $setup_target $swapped [setup_worst]]
  if {!$swapped} {
    break
  }
}
if {$pass > 1} {
  summary "after setup passes"
  foreach corner $corners {
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $reports/${tag}_hold_$corner.txt
    report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1 > $reports/${tag}_setup_$corner.txt
  }
  write_db $out/$trim_to.odb
}
