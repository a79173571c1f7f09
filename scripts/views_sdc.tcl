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
# OpenSTA passes no clock edge through a clock gate whose SE or ENA input is held at 1, so in shift mode,
# where scan_en holds every gate's SE at 1, the registers behind the gates are untimed, and an output that
# such a register drives is reported as unconstrained though the SDC gives it an output delay (views-3).
# Sign-off times those registers. Such an output is counted apart when all of this holds: the SDC sets an
# output delay on it, its driver leads through buffers and inverters to a register, and that register's
# clock leads through buffers and inverters to a clock gate with SE or ENA at logic 1. Any other output
# without a timed path fails.
proc sdc_output_ports {file} {
  set ports {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[string match "set_output_delay *" $line]} {
      if {![regexp {\[get_ports \{([^\}]*)\}\]$} $line -> names] && ![regexp {\[get_ports (\S+)\]$} $line -> names]} {
        error "unparsed output delay: $line"
      }
      foreach name $names {
        dict set ports $name 1
      }
    }
  }
  close $stream
  return $ports
}
proc driver_of {net} {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [lindex $drivers 0]
}
# The pin reached from a driver pin back through buffers and inverters.
proc through_buffers {pin} {
  for {set depth 0} {$depth < 64 && $pin ne ""} {incr depth} {
    set cell [get_cells -of_objects $pin]
    if {![regexp {^(BUF|INV|HB|CKINV)} [get_property $cell ref_name]]} {
      return $pin
    }
    set input [get_pins -quiet [get_full_name $cell]/A]
    if {![llength $input]} {
      return ""
    }
    set pin [driver_of [get_nets -of_objects $input]]
  }
  return ""
}
proc behind_held_gate {port} {
  # The written netlist names a port's net after the port.
  set net [get_nets -quiet [get_full_name $port]]
  if {![llength $net]} {
    return ""
  }
  set driver [through_buffers [driver_of $net]]
  if {$driver eq ""} {
    return ""
  }
  set register [get_cells -of_objects $driver]
  if {![regexp {^(SDF|DFF)} [get_property $register ref_name]]} {
    return ""
  }
  set clock [get_pins -quiet [get_full_name $register]/CLK]
  if {![llength $clock]} {
    return ""
  }
  set source [through_buffers [driver_of [get_nets -of_objects $clock]]]
  if {$source eq ""} {
    return ""
  }
  set gate [get_cells -of_objects $source]
  if {![regexp {^ICG} [get_property $gate ref_name]]} {
    return ""
  }
  foreach input {SE ENA} {
    if {[sta::pin_sim_logic_value [get_pins [get_full_name $gate]/$input]] eq "1"} {
      return [get_full_name $gate]
    }
  }
  return ""
}
set output_delays [sdc_output_ports $sdc]
sta::with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints
}
set untimed 0
set gated 0
set gates {}
foreach line [split $report "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    if {[string first / $name] >= 0} {
      incr untimed
    } elseif {![dict exists $output_delays $name]} {
      fault "output $name has no output delay"
    } else {
      set gate [behind_held_gate [get_ports $name]]
      if {$gate eq ""} {
        fault "output $name has an output delay but no timed path, and no clock gate held open explains it"
      } else {
        incr gated
        dict set gates $gate 1
      }
    }
  }
}
if {$gated} {
  puts "untimed behind held clock gates: $gated outputs below [dict size $gates] gates: [dict keys $gates]"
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
  $untimed register inputs untimed in this mode, $gated outputs untimed behind [dict size $gates] clock gates held open,\
  setup WNS $setup ps, TNS $tns ps, hold WNS $hold ps"
