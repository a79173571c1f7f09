# LIBRARIES
suppress_message STA 1212
# Slow corner of every flavor in the netlist, and the macros' single views.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# DATABASE
set out $::env(FLOW_OUT)
read_db $input
source $platform/setRC.tcl

# M8 and M9 carry only supply. They need a resistance for the grid checks.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.1
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.1

# CONSTRAINTS
# A query in the SDC that matches nothing stops the stage.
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
read_sdc $::env(FLOW_SDC)
foreach query $queries {
  rename ::$query {}
  rename ::flow_$query ::$query
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
