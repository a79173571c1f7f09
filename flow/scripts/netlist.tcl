set out $::env(FLOW_OUT)
set start [file dirname $out]/base/3_4_scan_chains.odb

# BASE NETLIST
# The cells and connections as the base outline's chain stitching left them, with its port buffers, tie
# cells and scan input buffers. Its taps, pins, grid and placement stay behind, so that this outline lays
# the same netlist out afresh and keeps the base outline's chains.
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
  error "the netlist links $linked cells, the base database has $cells"
}
puts "netlist of $start: $cells cells"
write_db $out/1_netlist.odb
