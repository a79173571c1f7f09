set views $::env(VIEWS)
set mode $::env(MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_msg 1212

# Fillers, decaps and taps have no Liberty and are linked as black boxes.
suppress_msg 198

set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "fault: $text"
}

# Commands whose warnings would otherwise only be printed fail the check.
proc without_warnings {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$text ne ""} {
    puts -nonewline $text
  }
  foreach line [split $text "\n"] {
    if {[regexp {^(Warning|Error)} $line]} {
      fault "[lindex $command 0]: $line"
    }
  }
  if {$failed} {
    fault "[lindex $command 0]: $message"
  }
  return [expr {!$failed}]
}

proc finish {summary} {
  if {[llength $::faults]} {
    puts "VIEWS SDC FAIL: $::mode: [llength $::faults] faults, first: [lindex $::faults 0]"
    exit 1
  }
  puts "VIEWS SDC PASS: $::mode: $summary"
  exit 0
}

# FILES
set netlist $views/boomslang_dfe.v
set sdc $views/boomslang_dfe_$mode.sdc
set spef $views/boomslang_dfe.spef
foreach file [list $netlist $sdc $spef] {
  if {![file readable $file]} {
    fault "missing file $file"
  }
}
if {[llength $faults]} {
  finish {}
}

# KIT AND NETLIST
# Only the kit's Liberty and the views are read, so that a constraint that reaches for another file fails.
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2\[12\]*.lib*]
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $netlist
if {![without_warnings {link_design boomslang_dfe}]} {
  finish {}
}

# CONSTRAINTS
# A query that matches nothing only warns in sta, so each one is made to fail while the SDC is read. The
# query itself runs with -quiet, because sta's warning looks for the SDC line among the calls and stops on
# the wrapper's.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::views_$query
  proc ::$query {args} [format {
    set found [views_%1$s -quiet {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      error "%1$s $args matches nothing"
    }
    return $found
  } $query]
}
set sdc_read [without_warnings [list read_sdc $sdc]]
foreach query $queries {
  rename ::$query {}
  rename ::views_$query ::$query
}
if {!$sdc_read} {
  finish {}
}

# Clocks
set clocks [all_clocks]
if {![llength $clocks]} {
  fault "no clock defined"
}
foreach clock $clocks {
  set sources [get_property $clock sources]
  if {![llength $sources]} {
    fault "clock [get_name $clock] has no source"
    continue
  }
  foreach source $sources {
    puts "clock [get_name $clock]: period [get_property $clock period] ps at [get_full_name $source]"
  }
}

# Registers, endpoints and ports
# Every register must be clocked, and every output port must have an output delay. A register input may go
# untimed in one mode, because sign-off judges it over both, so those are only counted.
sta::with_output_to_variable report {
  check_setup -verbose -no_clock -generated_clocks -loops
}
foreach line [split $report "\n"] {
  if {[string trim $line] ne ""} {
    fault "check_setup: [string trim $line]"
  }
}
sta::with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints
}
set untimed 0
foreach line [split $report "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    if {[string first / $name] < 0} {
      fault "output $name has no output delay"
    } else {
      incr untimed
    }
  }
}
sta::with_output_to_variable report {
  check_setup -verbose -no_input_delay
}
set budgeted 0
foreach line [split $report "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set paths [find_timing_paths -from [get_ports $name] -path_delay max]
    if {![llength $paths]} {
      fault "input $name has no input delay and no timed path"
    } else {
      incr budgeted
      set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
      puts "input $name: no input delay, timed by its path to $endpoint"
    }
  }
}
if {[llength $faults]} {
  finish {}
}

# PARASITICS AND TIMING
if {![without_warnings [list read_spef $spef]]} {
  finish {}
}
report_checks -path_delay max -format end -group_path_count 3
set setup [sta::format_time [sta::worst_slack_cmd max] 2]
set hold [sta::format_time [sta::worst_slack_cmd min] 2]
set tns [sta::format_time [sta::total_negative_slack_cmd max] 2]
set ports [expr {[llength [all_inputs]] + [llength [all_outputs]]}]
finish "[llength $clocks] clocks, $ports ports, $budgeted inputs timed without input delay,\
  $untimed register inputs untimed in this mode, setup WNS $setup ps, TNS $tns ps, hold WNS $hold ps"
