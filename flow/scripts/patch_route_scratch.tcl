# ROUTE OF THE PATCH, IN A SCRATCH DATABASE
# The patch stage keeps every wire except those of the nets that it touched. Routed in the patched database,
# such nets stopped the router on pins of nets that it had not been asked to route (DRT-1231, patch-1 and
# patch-2), and a route of the whole block moved the clock wires (signoff-7, signoff-strip-3). Here the
# router reads a scratch database built from the patched database's DEF, in which every other routed net is
# a special net whose wires are special wires (patch_def.py): the router does not route or move them and
# keeps its spacing to them. It routes the touched nets from the patch stage's guides, and the result is
# written as DEF, from which patch_splice.tcl copies their wires into the patched database.
# The patch stage's route (ROUTE_TAG 5_6, ROUTE_STAGE 5_6_patch, the defaults) or the touch stage's (5_8, 5_8_touch).
set tag [expr {[info exists ::env(ROUTE_TAG)] ? $::env(ROUTE_TAG) : "5_6"}]
set stage [expr {[info exists ::env(ROUTE_STAGE)] ? $::env(ROUTE_STAGE) : "5_6_patch"}]
set out $::env(FLOW_OUT)
set lefs $::env(FLOW_HOME)/platforms/asap7/lef
set reports $out/reports
file mkdir $reports
# The patched database's technology and libraries (odb getLibs on the trim stage's database).
read_lef $lefs/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a
             fakeregfile_128x64 fakeram_256x64 fakeram7_64x256} {
  read_lef $lefs/$lef.lef
}
read_def $out/objects/${tag}_scratch.def
set block [ord::get_db_block]

# The held nets' shapes as the DEF converter counted them (paths, vias and rectangles).
set stream [open $out/objects/${tag}_scratch.def.shapes]
lassign [gets $stream] expected_nets expected_shapes
close $stream
set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr held_nets
  foreach swire [$net getSWires] {
    incr held_shapes [llength [$swire getWires]]
  }
}
puts "PATCH ROUTE: $held_nets held nets with $held_shapes special shapes (converter: $expected_nets and $expected_shapes)"
if {$held_nets != $expected_nets || $held_shapes != $expected_shapes} {
  error "the scratch database does not hold the converter's shapes"
}

read_guides $out/objects/${tag}_scratch.guide
set_routing_layers -signal M2-M7 -clock M4-M7
# After about ten passes the markers left stay (8 in the first start on the base outline from the 5th
# pass to the 20th); the next round releases the held nets at them instead.
detailed_route -droute_end_iter 10 -or_seed 1 \
  -output_drc $reports/${tag}_route_drc.rpt -drc_report_iter_step 10 -verbose 1
write_def $out/objects/${tag}_scratch_routed.def
