# CORNER MENDS OF THE PATCH ROUTE
# The scratch route keeps the router's spacing to the held nets' special wires but not the corner-to-corner
# spacing of M1 to M4 (20 nm on M1 to M3, 40 on M4), which the router checks between regular nets only: the
# first splice on the base outline left 40 such pairs on M1 to M3, which sign-off's routing check and DRC
# found (patch-7, signoff-8), and the strip outline's left one on M4 (patch-11, signoff-strip-5).
# patch_def.py cornerfix wrote, for each pair, a stretch of one wire's end along its track, so that the two
# wires run side by side at the minimum spacing; they are appended here with odb's wire encoder. The
# router's own rule check (drt::check_drc) then runs on a box around every pair, and any marker stops the
# stage.
set out $::env(FLOW_OUT)
read_db $out/5_6_patch_spliced.odb
set reports $out/reports
file mkdir $reports
source $out/objects/5_6_corners.tcl
puts "PATCH CORNERS: $stretched wire ends stretched at [llength $boxes] corner pairs"
set markers 0
set index 0
set report [open $reports/5_6_corners_drc.txt w]
foreach box $boxes {
  set file $reports/5_6_corners_drc_$index.rpt
  drt::check_drc -box $box -output_file $file -marker_name corner_check_$index
  set category [$block findMarkerCategory corner_check_$index]
  set count [expr {$category eq "NULL" ? -1 : [$category getMarkerCount]}]
  if {$count < 0} {
    error "the rule check left no marker category at box $box"
  }
  puts $report "box $box markers $count"
  if {$count > 0} {
    puts "PATCH CORNERS: $count markers in box $box ($file)"
    incr markers $count
  } else {
    file delete $file
  }
  incr index
}
close $report
puts "PATCH CORNERS: $markers markers in [llength $boxes] boxes"
if {$markers > 0} {
  error "$markers router markers remain at the corner pairs (reports/5_6_corners_drc.txt)"
}
write_db $out/5_6_patch.odb
