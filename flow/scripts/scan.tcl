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

# CLOCK GATES
# The RTL ties each gate's test enable low. In scan test the gates must pass every shift clock, so the test
# enable joins scan_en, and a tie cell that is left without a load is removed.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SE]
  set tie [$pin getNet]
  $pin disconnect
  $pin connect $scan_en
  incr opened
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    if {[string match TIELO* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tie
    }
  }
}
puts "clock gates on scan_en: $opened"

# Flops that remain are those with an asynchronous reset, which no scan flop of the kit has.
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    puts "kept [$inst getName] ([[$inst getMaster] getName])"
  }
}
global_connect
write_db $out/3_1_scan.odb
