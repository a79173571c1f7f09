set input $::env(FLOW_OUT)/3_3_detail_place.odb
source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set base_list [file dirname $out]/base/scan_chains.txt

# BASE CHAINS
set listing [open $base_list]
while {[gets $listing line] >= 0} {
  if {[string match "#*" $line] || [string match "- *" $line]} {
    continue
  }
  # Names keep their backslashes, so the line is split on white space and not read as a list.
  lassign [regexp -all -inline {\S+} $line] chain position inversion clock name
  lappend expected($chain) $name
  set clock_of_chain($chain) $clock
}
close $listing
set chain_count [array size expected]
if {$chain_count == 0} {
  error "no chain in $base_list"
}

# TRACING
# A chain link runs from a flop's QN, or a scan input, through the buffers that repair added to the next
# SI pin or scan output. Loads of other kinds are the flop's functional fanout.
proc stops_of {net} {
  set stops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI"} {
      lappend stops [list flop $inst]
    } elseif {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend stops {*}[stops_of [$output getNet]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend stops [list port [$bterm getName]]
    }
  }
  return $stops
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# CHAINS
set failures 0
set wire_total 0.0
set output [open $out/scan_chains.txt w]
puts $output "# chain position inversion clock instance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_port getNet]
  set points [list [center [$in_port getBBox]]]
  set found {}
  set end ""
  while {$net ne "NULL" && [llength $found] <= [llength $expected($chain)]} {
    set stops [stops_of $net]
    if {[llength $stops] != 1} {
      puts "chain $chain: [llength $stops] scan loads after [llength $found] flops"
      break
    }
    lassign [lindex $stops 0] kind stop
    if {$kind eq "port"} {
      set end $stop
      lappend points [center [[$block findBTerm $stop] getBBox]]
      break
    }
    lappend found [$stop getName]
    lappend points [center [$stop getBBox]]
    set net [[$stop findITerm QN] getNet]
  }

  set first_difference ""
  foreach name $found reference $expected($chain) {
    if {$name ne $reference} {
      set first_difference "$name where the base outline has $reference"
      break
    }
  }
  if {$end ne "scan_out\[$chain\]" || $first_difference ne ""} {
    puts "chain $chain: ends at '$end' after [llength $found] of [llength $expected($chain)] flops, $first_difference"
    incr failures
  }

  # Wire estimate
  set wire 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set wire [expr {$wire + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set wire_total [expr {$wire_total + $wire}]
  puts [format "chain %2d  %-8s  %4d flops  %6.0f um" $chain $clock_of_chain($chain) [llength $found] $wire]

  set position 0
  foreach name $found {
    puts $output "$chain $position [expr {($position + 1) % 2}] $clock_of_chain($chain) $name"
    incr position
  }
}
close $output
puts [format "chain wire length %.0f um" $wire_total]
if {$failures > 0} {
  error "$failures of $chain_count chains differ from the base outline's"
}
puts "chains as in the base outline: $chain_count"
write_db $out/3_4_scan_chains.odb
