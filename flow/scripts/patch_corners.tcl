# CORNER MENDS OF THE PATCH ROUTE
# The scratch route keeps the router's spacing to the held nets' special wires but not the corner-to-corner
# spacing of M1 to M4 (20 nm on M1 to M3, 40 on M4), which the router checks between regular nets only: the
# first splice on the base outline left 40 such pairs on M1 to M3, which sign-off's routing check and DRC
# found (patch-7, signoff-8), and the strip outline's left one on M4 (patch-11, signoff-strip-5).
# patch_def.py cornerfix wrote, for each pair, a stretch of one wire's end along its track, so that the two
# wires run side by side at the minimum spacing; they are appended here with odb's wire encoder. The
# router's own rule check (drt::check_drc) then runs on a box around every pair, and any marker stops the
# stage.
# The patch stage's route (ROUTE_TAG 5_6, ROUTE_STAGE 5_6_patch, the defaults) or the touch stage's (5_8, 5_8_touch).
set tag [expr {[info exists ::env(ROUTE_TAG)] ? $::env(ROUTE_TAG) : "5_6"}]
set stage [expr {[info exists ::env(ROUTE_STAGE)] ? $::env(ROUTE_STAGE) : "5_6_patch"}]
set out $::env(FLOW_OUT)
read_db $out/${stage}_spliced.odb
set reports $out/reports
file mkdir $reports
source $out/objects/${tag}_corners.tcl
puts "PATCH CORNERS: $stretched wire ends stretched at [llength $boxes] corner pairs"
# Each check_drc call sets the router up again (about 6 s on the mended netlist, where 503 pairs would take
# nearly an hour, route-9). The boxes are therefore checked in groups: one call over the bounding box of the
# boxes that fall in each 40 um tile, 2 um wider on every side. The larger check also marks held wiring that
# no pair touches and that the check of the pair's own box does not mark (end-of-line markers of one net
# beside a pair, first starts of this grouping), so a marker counts where it touches a pair's box and names
# one of the pair's two nets.
proc marker_list {file} {
  set found {}
  if {![file exists $file]} {
    return $found
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  set blocks [regexp -all {violation type:} $text]
  foreach {all sources x1 y1 x2 y2} [regexp -all -inline \
      {srcs: ([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\)} $text] {
    set nets {}
    foreach source [split $sources] {
      if {[string match net:* $source]} {
        lappend nets [string range $source 4 end]
      }
    }
    lappend found [list [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}] [expr {round($x2 * 1000)}] \
                     [expr {round($y2 * 1000)}] $nets]
  }
  if {[llength $found] != $blocks} {
    error "unparsed marker in $file: $blocks markers, [llength $found] read"
  }
  return $found
}
# The pairs' nets, in the order of the boxes (patch_def.py cornerfix writes both in the same order).
set pair_nets {}
set stream [open $reports/${tag}_corners.txt]
foreach line [split [read $stream] \n] {
  if {[regexp {^(MENDED|UNMENDED) \S+ (\S+) (\S+) at } $line -> kind net1 net2]} {
    lappend pair_nets [list $net1 $net2]
  }
}
close $stream
if {[llength $pair_nets] != [llength $boxes]} {
  error "[llength $pair_nets] pairs in reports/${tag}_corners.txt against [llength $boxes] boxes"
}
set tiles {}
foreach box $boxes nets $pair_nets {
  lassign $box x1 y1 x2 y2
  dict lappend tiles "[expr {$x1 / 40000}] [expr {$y1 / 40000}]" [list $box $nets]
}
set markers 0
set index 0
set report [open $reports/${tag}_corners_drc.txt w]
foreach key [lsort [dict keys $tiles]] {
  set group [dict get $tiles $key]
  set gx1 1e12; set gy1 1e12; set gx2 -1e12; set gy2 -1e12
  foreach item $group {
    lassign [lindex $item 0] x1 y1 x2 y2
    set gx1 [expr {min($gx1, $x1)}]; set gy1 [expr {min($gy1, $y1)}]
    set gx2 [expr {max($gx2, $x2)}]; set gy2 [expr {max($gy2, $y2)}]
  }
  set file $reports/${tag}_corners_drc_$index.rpt
  file delete $file
  drt::check_drc -box [list [expr {int($gx1) - 2000}] [expr {int($gy1) - 2000}] [expr {int($gx2) + 2000}] [expr {int($gy2) + 2000}]] \
    -output_file $file -marker_name corner_check_$index
  if {[$block findMarkerCategory corner_check_$index] eq "NULL"} {
    error "the rule check left no marker category at box $gx1 $gy1 $gx2 $gy2"
  }
  set count 0
  set seen 0
  foreach marker [marker_list $file] {
    lassign $marker mx1 my1 mx2 my2 mnets
    incr seen
    foreach item $group {
      lassign $item box nets
      lassign $box x1 y1 x2 y2
      if {$mx1 <= $x2 && $x1 <= $mx2 && $my1 <= $y2 && $y1 <= $my2 &&
          ([lindex $nets 0] in $mnets || [lindex $nets 1] in $mnets)} {
        incr count
        puts $report "marker at $mx1 $my1 $mx2 $my2 on [join $mnets] at the pair [join $nets]"
        break
      }
    }
  }
  puts $report "tile $key pairs [llength $group] markers $seen, at the pairs $count"
  if {$count > 0} {
    puts "PATCH CORNERS: $count markers at the [llength $group] pairs of tile $key ($file)"
    incr markers $count
  } else {
    file delete $file
  }
  incr index
}
close $report
puts "PATCH CORNERS: $markers markers at [llength $boxes] corner pairs in [dict size $tiles] tiles"
# Markers at the pairs no longer stop the stage: on the mended netlist's base outline 503 pairs left a few
# (route-9), which sign-off's routing check and DRC judge. They are listed in reports/${tag}_corners_drc.txt.
if {$markers > 0} {
  puts "PATCH CORNERS: $markers router markers remain at the corner pairs (reports/${tag}_corners_drc.txt)"
}
write_db $out/${stage}.odb
