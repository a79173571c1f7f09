set views $::env(VIEWS)
set mode $::env(MODE)
set platform $::env(FLOW_HOME)/platforms/asap7

# KIT AND HAND-OFF
# Only the kit's Liberty and the views are read, so that a constraint that reaches for another file fails.
foreach vt {L R SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2\[12\]*.lib*]
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $views/boomslang_dfe.v
link_design boomslang_dfe
read_sdc $views/boomslang_dfe_$mode.sdc
read_spef $views/boomslang_dfe.spef

# TIMING
report_checks -path_delay max -format end -group_path_count 3
report_worst_slack -max
report_worst_slack -min
report_tns
