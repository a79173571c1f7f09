# SPLICE OF THE PATCH ROUTE
# The wires that the scratch route gave the touched nets (patch_route.tcl) are copied into the patched
# database by the script that patch_def.py wrote from the scratch database's DEF. Every other wire is the
# one that the patched database kept.
# The patch stage's route (ROUTE_TAG 5_6, ROUTE_STAGE 5_6_patch, the defaults) or the touch stage's (5_8, 5_8_touch).
set tag [expr {[info exists ::env(ROUTE_TAG)] ? $::env(ROUTE_TAG) : "5_6"}]
set stage [expr {[info exists ::env(ROUTE_STAGE)] ? $::env(ROUTE_STAGE) : "5_6_patch"}]
set out $::env(FLOW_OUT)
read_db $out/${stage}_placed.odb
set reports $out/reports
file mkdir $reports
source $out/objects/${tag}_splice.tcl
puts "PATCH SPLICE: wires of $spliced nets copied"
if {[llength $unrouted]} {
  error "the scratch route left [llength $unrouted] touched nets without wires: [lrange $unrouted 0 9]"
}
# Every signal net with two or more pins has wires.
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  error "[llength $open_nets] nets without wires after the splice: [lrange $open_nets 0 9]"
}
check_antennas -report_file $reports/${tag}_antenna.rpt
# The corner stage (patch_corners.tcl) reads the spliced database and its DEF.
write_db $out/${stage}_spliced.odb
write_def $out/objects/${tag}_spliced.def
