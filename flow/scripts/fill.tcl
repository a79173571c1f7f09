# FILL
# Every free site gets a decap or a filler of its row's threshold flavor, so that the rows and their implant
# layers are continuous in the GDS. A flavor without its own fillers stops the placer (DPL-0050).
proc fill_rows {} {
  set cells {}
  foreach vt {L R SL} {
    foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
      lappend cells ${master}_ASAP7_75t_$vt
    }
  }
  filler_placement $cells
  check_placement -verbose
}
