set out $::env(FLOW_OUT)
set start [file dirname $out]/base/3_1_scan.odb

# BASE NETLIST
# The cells and connections as the base outline's scan stage left them. Its taps, pins, grid and placement
# stay behind, so that this outline lays the same netlist out afresh.
suppress_message ORD 2011
read_db $start
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr cells
  }
}
write_verilog -remove_cells {TAPCELL*} $out/1_netlist.v

# NEW BLOCK
# The technology and masters of the base database are kept, and the block is linked again from the netlist.
odb::dbChip_destroy [[ord::get_db] getChip]
read_verilog $out/1_netlist.v
link_design boomslang_dfe
set linked [llength [[ord::get_db_block] getInsts]]
if {$linked != $cells} {
  error "the netlist links $linked cells, the base scan database has $cells"
}
puts "netlist of $start: $cells cells"
write_db $out/1_netlist.odb
