set input $::env(VIEWS_DB)
set view $::env(VIEW)
set views $::env(FLOW_OUT)/views
file mkdir $views

# ABSTRACT, NETLIST AND PIN LIST
if {$view eq "abstract"} {
  read_db $input
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]

  # The notch is the hard placement blockage in the die's northeast corner.
  set notch {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      set notch $box
    }
  }
  if {$notch eq {}} {
    error "no hard blockage marks the notch"
  }
  set notch_x [$notch xMin]
  set notch_y [$notch yMin]

  # Supply pins on their top layer
  # pdngen also makes pins of the M8 strap ends on the west and east edges and of M9 stubs at the die edge. The
  # session keeps, in memory only, each supply's shapes on its top layer that no other shape there contains.
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set top 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set top [expr {max($top, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] == $top} {
          lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set straps {}
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      set inside 0
      foreach other $shapes {
        lassign $other - u0 v0 u1 v1
        if {$other ne $shape && $u0 <= $x0 && $v0 <= $y0 && $u1 >= $x1 && $v1 >= $y1} {
          set inside 1
        }
      }
      if {!$inside} {
        lappend straps $shape
      }
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach strap $straps {
      odb::dbBox_create $bpin {*}$strap
    }
    $bpin setPlacementStatus FIRM
    puts "[$bterm getName]: [llength $straps] straps on [[lindex $straps 0 0] getName]"
  }

  # LEF abstract
  # The abstract covers every occupied layer over the bounding box. The kit's technology LEF has no overlap
  # layer, so the notch is cut out of the obstructions below M8 by hand to leave it to the compression engine.
  # The M8 and M9 straps cross the notch and keep their full obstruction.
  set lef $views/boomslang_dfe.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set full [format "RECT  0 0 %g %g ;" [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
  set south [format "RECT  0 0 %g %g ;" [expr {[$die xMax] / double($dbu)}] [expr {$notch_y / double($dbu)}]]
  set arm [format "RECT  0 %g %g %g ;" [expr {$notch_y / double($dbu)}] [expr {$notch_x / double($dbu)}] \
    [expr {[$die yMax] / double($dbu)}]]
  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set cut {}
  set layer {}
  set in_obstruction 0
  set replaced 0
  foreach line $lines {
    if {[regexp {^\s+OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s+LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$in_obstruction && $layer ni {M8 M9} && [string trim $line] eq $full} {
      set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
      lappend cut "$indent$south" "$indent$arm"
      incr replaced
      continue
    } elseif {[regexp {^\s+END\s*$} $line]} {
      set in_obstruction 0
    }
    lappend cut $line
  }
  if {$replaced == 0} {
    error "no full-die obstruction found in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file [join $cut "\n"]
  close $file
  puts "abstract: notch cut from $replaced obstruction layers"

  # Netlist of the same database
  write_verilog $views/boomslang_dfe.v

  # Pin list
  # One row for each pin shape, with its centre in um. A signal pin's edge is the die side or notch wall that
  # its shape touches; supply pins are the M9 straps over the block.
  proc um {value} {
    return [format %.4f [expr {$value / double($::dbu)}]]
  }
  set rows {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set use [string tolower [$bterm getSigType]]
    set direction [string tolower [$bterm getIoType]]
    if {[llength [$bterm getBPins]] == 0} {
      error "port $name has no pin"
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {$use in {power ground}} {
          set edge straps
          set along $x
        } elseif {[$box yMin] == [$die yMin]} {
          set edge south
          set along $x
        } elseif {[$box xMin] == [$die xMin]} {
          set edge west
          set along $y
        } elseif {[$box yMax] == [$die yMax]} {
          set edge north
          set along $x
        } elseif {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} {
          set edge "notch wall"
          set along $y
        } else {
          error "pin $name at ([um $x], [um $y]) lies on no edge"
        }
        set rank [lsearch {south west north "notch wall" straps} $edge]
        lappend rows [list $rank $along $name $direction $use $layer [um $x] [um $y] \
          [um [$box getDX]] [um [$box getDY]] $edge]
      }
    }
  }
  set rows [lsort -integer -index 0 [lsort -real -index 1 [lsort -dictionary -index 2 $rows]]]
  set file [open $views/pins.csv w]
  puts $file "pin,direction,use,layer,x_um,y_um,width_um,height_um,edge"
  foreach row $rows {
    puts $file [join [lrange $row 2 end] ,]
  }
  close $file
  puts "pin list: [llength $rows] shapes of [llength [$block getBTerms]] ports"
  exit
}

# MODE CONSTRAINTS
# The project's SDC takes its port budgets from procedures of the sign-off installation. OpenSTA writes the
# constraints back as it read them on the final database, so that each port delay names its reference
# register and the hand-off reads no file.
if {$view eq "sdc"} {
  set mode [file rootname [file tail $::env(FLOW_SDC)]]
  set corners {slow}
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  source $::env(FLOW_SCRIPTS)/load.tcl
  write_sdc -no_timestamp $views/boomslang_dfe_$mode.sdc
  puts "constraints of mode $mode written"
  exit
}

# TIMING MODEL
# One corner per session: with both loaded, the fast model takes the slow clock-to-output.
if {$view ni {slow fast}} {
  error "VIEW must be abstract, sdc, slow or fast, not $view"
}
set corners [list $view]
set ::clock_tree_built 1

# The model is timed in the functional mode as sign-off times it, with scan_en held at 0.
set ::SIGNOFF_MODE func

# No port gets a driving cell, because write_timing_model counts its delay into the arcs of every input and the
# integrator's tool adds its own driver again, so the top would read hold through the block as better than it is.
rename set_driving_cell {}
proc set_driving_cell {args} {}

source $::env(FLOW_SCRIPTS)/load.tcl
set_propagated_clock [all_clocks]

# Parasitics
# The extracted SPEF of the final database. Without one (a trial on an unrouted database) the wires are
# estimated from placement, and the model is then only an estimate.
if {$::env(VIEWS_SPEF) ne ""} {
  read_spef $::env(VIEWS_SPEF)
} else {
  puts "WARNING: no SPEF given, wires estimated from placement"
  estimate_parasitics -placement
}
report_worst_slack -max
report_worst_slack -min

set model $views/boomslang_dfe_$view.lib
write_timing_model -library_name boomslang_dfe_$view -cell_name boomslang_dfe $model.raw

# write_timing_model gives the block the area of its cells. The model takes the bounding box of the
# abstract instead, which is what the block takes from the chip.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area [format %.3f [expr {[$die dx] * [$die dy] / double($dbu) / $dbu}]]
set file [open $model.raw]
set text [read $file]
close $file
if {![regsub {(cell \("boomslang_dfe"\) \{\s*area : )[0-9.]+} $text "\\1$area" text]} {
  error "no cell area in $model"
}

# The supplies come out as plain inputs, which the netlist does not have. They become pg_pins on the
# corner's voltage map.
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
  error "no nominal voltage in $model"
}
set voltages {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set level [expr {$type eq "POWER" ? $voltage : 0.0}]
  set role [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  append voltages "  voltage_map ($name, $level);\n"
  set pin [format {pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} $name]
  set pg [format "pg_pin (%s) {\n      voltage_name : %s;\n      pg_type : %s;\n    }" $name $name $role]
  if {![regsub $pin $text $pg text]} {
    error "no supply pin $name in $model"
  }
}
if {![regsub {(voltage_unit\s*:\s*"1v";\n)} $text "\\1$voltages" text]} {
  error "no voltage unit in $model"
}
set file [open $model w]
puts -nonewline $file $text
close $file
file delete $model.raw
puts "model $view: area $area um2"
