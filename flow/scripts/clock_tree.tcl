set input $::env(FLOW_OUT)/3_4_scan_chains.odb
set corners {slow fast}
source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder gives the SRAMs a macro tree of their own, which clocks them far ahead of their
# flops. Their clock pins are taken off before the tree is built and joined to the register tree after.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] eq "CLOCK" || [[$pin getMTerm] getName] in {clk rclk wclk}} {
      lappend macro_pins $pin [[$pin getNet] getName]
      $pin disconnect
    }
  }
}
puts "macro clock pins taken off: [expr {[llength $macro_pins] / 2}]"

# TREES
# One tree for each clock. The wires are estimated on M5, where the tree is routed.
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable -balance_levels \
  -repair_clock_nets

# MACROS ON THE REGISTER TREE
# Each SRAM clock pin joins the nearest tree buffer that drives flops directly and lies ahead of every
# clock gate, so that the SRAM is clocked with its flops and never gated.
proc ungated_leaves {root_net} {
  set leaves {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_flops 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
        set drives_flops 1
      }
    }
    if {$drives_flops && $net ne $root_net} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc pin_location {pin} {
  set box [[$pin getInst] getBBox]
  if {[$pin getAvgXY] ne "0"} {
    return [lrange [$pin getAvgXY] 1 2]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach {pin root_name} $macro_pins {
  set root_net [$block findNet $root_name]
  set best {}
  set best_distance {}
  lassign [pin_location $pin] x y
  foreach net [ungated_leaves $root_net] {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        lassign [[$term getInst] getLocation] driver_x driver_y
      }
    }
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register tree buffer found for [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  $pin connect $best
  puts [format "%s/%s on %s, %.1f um away" [[$pin getInst] getName] [[$pin getMTerm] getName] [$best getName] \
    [expr {$best_distance / 1000.0}]]
}

# CONSTRAINTS AFTER THE TREE
# The port budgets are read again with the tree in place, so that they count from the registers' arrivals.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "after the tree, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# TIMING REPAIR
# Setup at the slow corner, then hold at both corners with a margin for the extracted wires.
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 5
repair_timing -hold -hold_margin 15 -max_buffer_percent 20

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $out/4_1_clock_tree.odb

# REPORTS
estimate_parasitics -placement
set reports $out/reports
file mkdir $reports
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew > $reports/4_1_skew.txt
report_clock_latency > $reports/4_1_latency.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/4_1_setup.txt
report_checks -path_delay min -group_path_count 5 -corner fast -digits 1 > $reports/4_1_hold.txt
