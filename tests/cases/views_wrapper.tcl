set views $::env(VIEWS)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set process [dict get {slow SS fast FF} $corner]

# ABSTRACT AND MODEL
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $views/boomslang_dfe.lef
foreach group {AO INVBUF OA SEQ SIMPLE} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_LVT_${process}_nldm_2\[12\]*.lib*]
}
read_liberty $views/boomslang_dfe_$corner.lib

# WRAPPER
read_verilog [file dirname [info script]]/views_wrapper.v
link_design views_wrapper
set master [[ord::get_db] findMaster boomslang_dfe]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "abstract %.3f x %.3f um, %d pins" [expr {[$master getWidth] / double($dbu)}] \
  [expr {[$master getHeight] / double($dbu)}] [llength [$master getMTerms]]]

# CONSTRAINTS
# First the chip's clocks reach the wrapper's flops with no tree, while the block's registers see its own.
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_groups -asynchronous -group clk_core -group clk_reg
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]
set_propagated_clock [all_clocks]

# PATHS THROUGH THE BLOCK
foreach side {max min} {
  report_checks -path_delay $side -through [get_pins u_block/*] -group_path_count 8 -endpoint_path_count 1 \
    -format end
  report_worst_slack -$side
}
report_checks -path_delay max -to [get_pins u_block/cmp_grant_valid]
report_checks -path_delay max -from [get_pins u_block/clk_core] -through [get_pins u_block/cmp_done_valid]
report_checks -path_delay min -through [get_pins u_block/cmp_done_valid]

# IDEAL CLOCKS
# Then the clocks are ideal, as before the chip's tree is built. The model then takes the block's registers
# at the clock's edge, as a balanced tree would clock them with the wrapper's flops.
unset_propagated_clock [all_clocks]
foreach side {max min} {
  report_checks -path_delay $side -through [get_pins u_block/*] -group_path_count 8 -endpoint_path_count 1 \
    -format end
  report_worst_slack -$side
}
