# Writes the outline, macros, standard cells and pins of a database as text for scripts/layout_picture.py.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(DUMP) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set kind [expr {[$master isBlock] ? "macro" : ([string match "*FILL*" [$master getName]] || [string match "TAPCELL*" [$master getName]] ? "" : "cell")}]
  if {$kind ne ""} {
    puts $out "$kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
  }
}

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    puts $out "pin [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$term getName]"
  }
}
close $out
