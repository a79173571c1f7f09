read_db $::env(DATABASE)
set block [ord::get_db_block]

proc flop_at {wanted_chain wanted_position} {
  set listing [open $::env(CHAIN_LIST)]
  while {[gets $listing line] >= 0} {
    lassign [split $line] chain position inversion clock name
    if {$chain eq $wanted_chain && $position eq $wanted_position} {
      close $listing
      return [[ord::get_db_block] findInst $name]
    }
  }
  error "no flop at position $wanted_position of chain $wanted_chain"
}

# CUT
# Chain 5 loses the scan input of its flop at position 400.
[[flop_at 5 400] findITerm SI] disconnect

# BYPASS
# Chain 12 skips its flop at position 300, so it is one flop short and inverts the other way.
set skipped [flop_at 12 300]
set next [flop_at 12 301]
set source [[$skipped findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $source

write_db $::env(FAULT_DATABASE)
