# ROUTE OF THE ECO DATABASE
# The ECO stage leaves its cells placed and filled, with a new global route and no signal or clock wires;
# this stage routes the whole block again from those guides, with the settings of the routed stage.
set input $::env(FLOW_OUT)/5_3_eco.odb
set ::clock_tree_built 1
source $::env(FLOW_SCRIPTS)/load.tcl
set reports $out/reports
file mkdir $reports
# Count the guides in the database. grt::have_routes crashed on the ECO database of RTL revision 3
# (signal 11 in the global router's pin access, route-7).
set guided 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getGuides]]} {
    incr guided
  }
}
if {!$guided} {
  error "the ECO database has no global route"
}
puts "ECO route: $guided signal nets with guides"
# The stored access points of the first route no longer fit the ECO's database, and both routers
# crashed reading them (signal 11 in the global router's pin access, signal 7 in
# dbAccessPoint::getVias, route-7; eco-5). They are cleared, on the masters' pins and on every
# instance pin, so that the router computes them again.
set cleared 0
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        set lists [llength [$mpin getPinAccess]]
        for {set index 0} {$index < $lists} {incr index} {
          $mpin clearPinAccess $index
        }
        incr cleared $lists
      }
    }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[llength [$iterm getPrefAccessPoints]]} {
      $iterm clearPrefAccessPoints
    }
  }
}
puts "ECO route: $cleared access point lists cleared"

global_connect
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -droute_end_iter 20 -or_seed 1 \
  -output_drc $reports/5_4_route_drc.rpt -drc_report_iter_step 10 -verbose 1
write_db $out/5_4_eco_route.odb
check_antennas -report_file $reports/5_4_antenna.rpt
# The route's process has crashed in its teardown after this point, with the database written and checked
# (strip-7); the stage's rule takes this file as the sign that the stage's work is done.
close [open $out/5_4_eco_route.done w]
