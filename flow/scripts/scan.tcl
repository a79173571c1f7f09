set input $::env(FLOW_OUT)/2_4_pdn.odb
source $::env(FLOW_SCRIPTS)/load.tcl
set block [ord::get_db_block]

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of its drive and flavor: the same function with SE low, so the netlist
# stays equal to the synthesized one in function mode. SDFH has extra pins, which swapMaster refuses,
# so each flop is rebuilt under its own name. SI stays open until the chains are stitched after placement.
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} {
    continue
  }
  set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    lappend nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  foreach {term net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $term] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_en
  incr swapped
}
puts "scan flops: $swapped"

# Flops that remain are those with an asynchronous reset, which no scan flop of the kit has.
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    puts "kept [$inst getName] ([[$inst getMaster] getName])"
  }
}
global_connect
write_db $out/3_1_scan.odb
