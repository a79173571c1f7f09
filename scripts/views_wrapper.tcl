set views $::env(VIEWS)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set process [dict get {slow SS fast FF} $corner]
suppress_message STA 1212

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
    if {[regexp {^\[?(WARNING|ERROR|Warning|Error)} $line]} {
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
    puts "VIEWS WRAPPER FAIL: $::corner: [llength $::faults] faults, first: [lindex $::faults 0]"
    exit 1
  }
  puts "VIEWS WRAPPER PASS: $::corner: $summary"
  exit 0
}

# FILES
set abstract $views/boomslang_dfe.lef
set model $views/boomslang_dfe_$corner.lib
set wrapper [file dirname [info script]]/../tests/cases/views_wrapper.v
foreach file [list $abstract $model $wrapper] {
  if {![file readable $file]} {
    fault "missing file $file"
  }
}
if {[llength $faults]} {
  finish {}
}

# KIT, ABSTRACT AND MODEL
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach group {AO INVBUF OA SEQ SIMPLE} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_${process}_nldm_2\[12\]*.lib*]
}
without_warnings [list read_lef $abstract]
without_warnings [list read_liberty $model]

# Pins of the abstract against the model
# The model must have every signal pin of the abstract with the same direction, and no other pin.
set master [[ord::get_db] findMaster boomslang_dfe]
set cell [get_lib_cells -quiet */boomslang_dfe]
if {$master eq "NULL"} {
  fault "the abstract has no macro boomslang_dfe"
  finish {}
}
if {![llength $cell]} {
  fault "the model has no cell boomslang_dfe"
  finish {}
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set abstract_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  dict set abstract_pins [$mterm getName] [string tolower [$mterm getIoType]]
}
set model_pins {}
foreach port [get_lib_pins -quiet [get_full_name $cell]/*] {
  if {[$port is_bus] || [$port is_bundle]} {
    continue
  }
  dict set model_pins [get_name $port] [get_property $port direction]
}
dict for {name direction} $abstract_pins {
  if {![dict exists $model_pins $name]} {
    fault "pin $name of the abstract is missing from the model"
  } elseif {[dict get $model_pins $name] ne $direction} {
    fault "pin $name is $direction in the abstract and [dict get $model_pins $name] in the model"
  }
}
dict for {name direction} $model_pins {
  if {![dict exists $abstract_pins $name]} {
    fault "pin $name of the model is missing from the abstract"
  }
}
puts [format "abstract %.3f x %.3f um, %d signal pins, model %d signal pins" \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
  [dict size $abstract_pins] [dict size $model_pins]]

# WRAPPER
read_verilog $wrapper
if {![without_warnings {link_design views_wrapper}]} {
  finish {}
}

# CONSTRAINTS
# First the chip's clocks reach the wrapper's flops with no tree, while the block's registers see its own.
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_groups -asynchronous -group clk_core -group clk_reg
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]
set_propagated_clock [all_clocks]

# Paths through the block
# Each input of the block that the wrapper drives must end a timed path from a launch flop, and each output
# must start one that a capture flop ends, so that the model's setup, hold and clock-to-output arcs are read.
set block_pins {}
foreach net [get_nets *] {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[string match u_block/* [get_full_name $pin]] && ![get_property $pin is_clock]} {
      lappend block_pins $pin
    }
  }
}
set timed 0
foreach pin $block_pins {
  set name [get_full_name $pin]
  foreach side {max min} {
    if {[get_property $pin direction] eq "input"} {
      set paths [find_timing_paths -to $pin -path_delay $side]
    } else {
      set paths [find_timing_paths -through $pin -path_delay $side]
    }
    if {![llength $paths]} {
      fault "no $side path through $name"
    } else {
      incr timed
    }
  }
}
foreach side {max min} {
  report_checks -path_delay $side -through [get_pins u_block/*] -group_path_count 8 -endpoint_path_count 1 \
    -format end
}
set propagated_setup [sta::format_time [sta::worst_slack_cmd max] 2]
set propagated_hold [sta::format_time [sta::worst_slack_cmd min] 2]

# IDEAL CLOCKS
# Then the clocks are ideal, as before the chip's tree is built. The model then takes the block's registers
# at the clock's edge, as a balanced tree would clock them with the wrapper's flops.
unset_propagated_clock [all_clocks]
foreach side {max min} {
  report_checks -path_delay $side -through [get_pins u_block/*] -group_path_count 8 -endpoint_path_count 1 \
    -format end
}
set ideal_setup [sta::format_time [sta::worst_slack_cmd max] 2]
set ideal_hold [sta::format_time [sta::worst_slack_cmd min] 2]
finish "[dict size $model_pins] pins match the abstract, $timed paths timed through the block, worst slack in ps\
  (setup, hold) propagated $propagated_setup, $propagated_hold, ideal $ideal_setup, $ideal_hold"
