# LIBRARIES
# Slow corner of every flavor in the netlist, and the macros' single views. From the clock tree on, a stage
# sets corners to {slow fast} before sourcing this file, so that hold is repaired at both.
suppress_message STA 1212
set platform $::env(FLOW_HOME)/platforms/asap7
if {![info exists corners]} {
  set corners {slow}
}
set corner_option {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  if {[llength $corners] > 1} {
    set corner_option [list -corner $corner]
  }
  set process [dict get {slow SS fast FF} $corner]
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty {*}$corner_option [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_2\[12\]*.lib*]
    }
  }
  foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256} {
    read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
  }
}

# DATABASE
set out $::env(FLOW_OUT)
read_db $input
source $platform/setRC.tcl

# M8 and M9 carry only supply. They need a resistance for the grid checks.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.1
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.1

# CONSTRAINTS
# A query in the SDC that matches nothing stops the stage. After the clock tree the SDC is read again, so
# that the port budgets count from the real clock arrivals.
proc read_constraints {} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_$query
    proc ::$query {args} [format {
      set found [flow_%1$s {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "%1$s $args matches nothing"
      }
      return $found
    } $query]
  }
  set failed [catch {uplevel #0 [list read_sdc $::env(FLOW_SDC)]} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_$query ::$query
  }
  if {$failed} {
    error $message
  }
}
read_constraints

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
